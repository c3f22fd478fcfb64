# SETTINGS
# Every step runs at a fixed thread count, so that a run repeats exactly.
FLOW_THREADS ?= 6
FLOW_BUILD := build/flow
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_PLATFORM := $(FLOW_BUILD)/platform/asap7
FLOW_TCL := $(wildcard flow/lib/*.tcl)

design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
BANK_RTL = $(call design_files,designs/filter_bank.json)
# The top's own RTL: the banks come in as hardened blocks, by their views
TOP_RTL = $(filter-out rtl/bank_%.sv rtl/filter_bank.sv rtl/sram_32x46.sv,$(call design_files,design.json))

.PHONY: setup synth-filter_bank place-filter_bank abstract-filter_bank synth-home_agent place-home_agent \
	ci-flow check-floorplan-filter_bank check-floorplan-home_agent test-check-floorplan test-check-no-256x128 FORCE
FORCE:

# CONTENT KEYS
# A step is redone when the content of its inputs changes, whatever their dates. Its key holds a hash of
# the inputs (files and words) and is rewritten only when that hash changes; the step's result depends on
# the key alone, and on earlier results only for their order.
# Each make writes its own temporary file, so that two makes that check one key side by side don't meet.
define write_key
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# A step's log stays in build/flow/BLOCK/logs; a failed step shows its end.
define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(2)"
	@start=$$(date +%s); \
	if $(1) >$(2) 2>&1; then echo "$(notdir $(2)): done in $$(( $$(date +%s) - start )) s"; \
	else tail -n 40 $(2); echo "$(notdir $(2)): failed, see $(2)"; exit 1; fi
endef

# PLATFORM
# A run-time copy of the kit's platform without the withdrawn fakeram_256x128
$(FLOW_BUILD)/platform.key: flow/make_platform.sh FORCE
	$(call write_key,$(FLOW_KIT))

$(FLOW_BUILD)/platform.done: $(FLOW_BUILD)/platform.key
	flow/make_platform.sh $(FLOW_KIT) $(FLOW_PLATFORM)
	touch $@

$(FLOW_PLATFORM)/%: | $(FLOW_BUILD)/platform.done ;

setup: $(FLOW_BUILD)/platform.done

# SYNTHESIS
# SS corner, LVT cells only; SLVT is left to timing repair. Flops are plain DFFHQN, which the scan step
# swaps for their SDFH twins, so synthesis may use no scan flop and no flop without a scan twin.
SYNTH_LIB_DIR := $(FLOW_PLATFORM)/lib/NLDM
SYNTH_LIBS := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
	OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz, \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group))
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_LEFS := $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
	$(FLOW_PLATFORM)/lef/fakeram_32x46.lef

# $(call synthesis,BLOCK,RTL,MACRO_LIBS,RESETS)
define synthesis
$(FLOW_BUILD)/$(1)/synth.key: $(2) constraints/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk \
		$(FLOW_BUILD)/platform.key $(3) FORCE
	$$(call write_key,$(SYNTH_DONT_USE) $(4) $(FLOW_THREADS))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.key | $(FLOW_BUILD)/platform.done
	@test -n "$(2)" || { echo "no RTL file list for $(1)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/$(1)/synth
	$$(call run_logged,env SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=constraints/$(1).sdc \
		SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(3)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_TECH_LEF=$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
		SYNTH_RESETS="$(4)" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_STAGES=$(FLOW_BUILD)/$(1)/synth/stages \
		SYNTH_REPORTS=$(FLOW_BUILD)/$(1)/synth SYNTH_NETLIST=$$@ $(SYNTH) $(SYNTH_SCRIPT),$(FLOW_BUILD)/$(1)/logs/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW_BUILD)/$(1)/synth/results.txt
endef

BANK_MACRO_LIBS := $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram_32x46.lib
TOP_MACRO_LIBS := $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(FLOW_BUILD)/filter_bank/placed_views/filter_bank_slow.lib

$(eval $(call synthesis,filter_bank,$(BANK_RTL),$(BANK_MACRO_LIBS),rst_n))
$(eval $(call synthesis,home_agent,$(TOP_RTL),$(TOP_MACRO_LIBS),rst_n axi_rst_n))

synth-filter_bank: $(FLOW_BUILD)/filter_bank/synth.v
synth-home_agent: $(FLOW_BUILD)/home_agent/synth.v

# LAYOUT
# Stages in order: floorplan (outline, macros, taps, power grid, pins), scan (flops swapped for their scan
# twins), place (global placement), stitch (scan chains by location), repair (design rules, legal placement),
# clock_tree (trees, chains reordered by clock leaf, setup and hold repair), global_route (routes, repair on
# their parasitics), detail_route, eco (repair on extracted parasitics, changed nets routed again), final (fill,
# extraction, final reports).
# Each saves a database and a DEF. A stage's key chains on its input's key and holds only the files that the
# stage reads, so a change restarts the flow at the first stage that reads the changed file.
FLOW_LIB := flow/lib/stage.tcl flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/repair.tcl
stage_files_floorplan = flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pins.tsv)
stage_files_scan = flow/lib/scan.tcl
stage_files_place = flow/lib/spares.tcl
stage_files_stitch = flow/lib/scan.tcl
stage_files_clock_tree = flow/lib/clock.tcl flow/lib/scan.tcl flow/$(1)/clock.tcl
stage_files_eco = flow/lib/clock.tcl flow/$(1)/eco.tcl $(FLOW_BUILD)/$(1)/detail_route.spef
stage_files_final = flow/lib/scan.tcl

# $(call layout_stage,BLOCK,STAGE,INPUT,INPUT_KEY,SETTINGS)
define layout_stage
$(FLOW_BUILD)/$(1)/$(2).key: $(4) $(FLOW_LIB) flow/stages/$(2).tcl flow/$(1)/setup.tcl \
		$(call stage_files_$(2),$(1)) constraints/$(1).sdc tools/tools.mk FORCE
	$$(call write_key,$(FLOW_THREADS) $(5))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).key | $(3)
	$$(call run_logged,env FLOW_BLOCK=$(1) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
		FLOW_SDC=constraints/$(1).sdc FLOW_INPUT=$(3) FLOW_OUTPUT=$(FLOW_BUILD)/$(1)/$(2) \
		FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports $(5) $(PNR) flow/stages/$(2).tcl,$(FLOW_BUILD)/$(1)/logs/$(2).log)
endef

# $(call layout_place,BLOCK,SETTINGS,KEY) and $(call layout_route,BLOCK,SETTINGS,KEY): the stages up to repair,
# and those after it
define layout_place
$(call layout_stage,$(1),floorplan,$(FLOW_BUILD)/$(1)/synth.v,$(FLOW_BUILD)/$(1)/synth.key $(3),$(2))
$(call layout_stage,$(1),scan,$(FLOW_BUILD)/$(1)/floorplan.odb,$(FLOW_BUILD)/$(1)/floorplan.key,$(2))
$(call layout_stage,$(1),place,$(FLOW_BUILD)/$(1)/scan.odb,$(FLOW_BUILD)/$(1)/scan.key,$(2))
$(call layout_stage,$(1),stitch,$(FLOW_BUILD)/$(1)/place.odb,$(FLOW_BUILD)/$(1)/place.key,$(2))
$(call layout_stage,$(1),repair,$(FLOW_BUILD)/$(1)/stitch.odb,$(FLOW_BUILD)/$(1)/stitch.key,$(2))
endef

define layout_route
$(call layout_stage,$(1),clock_tree,$(FLOW_BUILD)/$(1)/repair.odb,$(FLOW_BUILD)/$(1)/repair.key $(3),$(2))
$(call layout_stage,$(1),global_route,$(FLOW_BUILD)/$(1)/clock_tree.odb,$(FLOW_BUILD)/$(1)/clock_tree.key,$(2))
$(call layout_stage,$(1),detail_route,$(FLOW_BUILD)/$(1)/global_route.odb,$(FLOW_BUILD)/$(1)/global_route.key,$(2))
$(call layout_stage,$(1),eco,$(FLOW_BUILD)/$(1)/detail_route.odb,$(FLOW_BUILD)/$(1)/detail_route.key,$(2))
$(call layout_stage,$(1),final,$(FLOW_BUILD)/$(1)/eco.odb,$(FLOW_BUILD)/$(1)/eco.key,$(2))
endef

# The top is placed on the views of the placed bank, so that CI places it without routing the bank. From the
# clock tree on it is timed by the routed bank's views, and its clock script balances the banks with the
# insertion delay that the routed bank's slow view records. Both abstracts block M1 to M5 over the whole bank and
# have the same pins, which the routed views' step checks.
BANK_VIEWS := $(FLOW_BUILD)/filter_bank/views
BANK_PLACED_VIEWS := $(FLOW_BUILD)/filter_bank/placed_views
TOP_SETTINGS := FLOW_BLOCKS=filter_bank FLOW_BLOCK_VIEWS=$(BANK_PLACED_VIEWS)
TOP_ROUTE_SETTINGS := FLOW_BLOCKS=filter_bank FLOW_BLOCK_VIEWS=$(BANK_VIEWS)

$(eval $(call layout_place,filter_bank,,))
$(eval $(call layout_route,filter_bank,,))
$(eval $(call layout_place,home_agent,$(TOP_SETTINGS),$(BANK_PLACED_VIEWS)/views.key))
$(eval $(call layout_route,home_agent,$(TOP_ROUTE_SETTINGS),$(BANK_VIEWS)/views.key $(BANK_VIEWS)/filter_bank_insertion.txt))

# EXTRACTION
# The eco stage times the routed layout on parasitics extracted from its DEF as sign-off extracts them. The
# key of the eco stage holds the parasitics' content.
# $(call extraction,BLOCK,SETTINGS)
define extraction
$(FLOW_BUILD)/$(1)/detail_route.spef: $(FLOW_BUILD)/$(1)/detail_route.odb flow/stages/extract.tcl
	$$(call run_logged,env FLOW_BLOCK=$(1) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
		FLOW_INPUT=$(FLOW_BUILD)/$(1)/detail_route.def FLOW_OUTPUT=$$@ $(2) $(RCX) flow/stages/extract.tcl,\
		$(FLOW_BUILD)/$(1)/logs/extract.log)
endef

$(eval $(call extraction,filter_bank,))
$(eval $(call extraction,home_agent,$(TOP_ROUTE_SETTINGS)))

place-filter_bank: $(FLOW_BUILD)/filter_bank/repair.odb
place-home_agent: $(FLOW_BUILD)/home_agent/repair.odb

# One target for each stage after placement, such as clock_tree-filter_bank
ROUTE_STAGES := clock_tree global_route detail_route
.PHONY: $(foreach block,filter_bank home_agent,$(foreach stage,$(ROUTE_STAGES),$(stage)-$(block))) \
	route-filter_bank route-home_agent

$(foreach block,filter_bank home_agent,$(foreach stage,$(ROUTE_STAGES),\
	$(eval $(stage)-$(block): $(FLOW_BUILD)/$(block)/$(stage).odb)))

route-filter_bank: $(FLOW_BUILD)/filter_bank/final.odb
route-home_agent: $(FLOW_BUILD)/home_agent/final.odb

# BANK VIEWS
# The top places the bank as a block: its abstract LEF, and a Liberty view of each corner written in a
# session of its own. The views' constraints leave out set_driving_cell, which would otherwise count the
# clock port's driver into every arc. The placed views come from the repair stage with ideal clocks and
# estimated wires; the routed views, which are handed off, from the final stage with the tree and extracted
# wires.
# $(call bank_views,FOLDER,STAGE)
define bank_views
$(1)/views.key: $(FLOW_BUILD)/filter_bank/$(2).key flow/stages/abstract.tcl $(FLOW_LIB) FORCE
	$$(call write_key,$(FLOW_THREADS))

$(1)/filter_bank.sdc: $(1)/views.key
	grep -v '^set_driving_cell' constraints/filter_bank.sdc >$$@

$(1)/filter_bank_%.lib: $(1)/views.key $(1)/filter_bank.sdc | $(FLOW_BUILD)/filter_bank/$(2).odb
	$$(call run_logged,env FLOW_BLOCK=filter_bank FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
		FLOW_SDC=$(1)/filter_bank.sdc FLOW_INPUT=$(FLOW_BUILD)/filter_bank/$(2).odb FLOW_VIEW_STAGE=$(2) \
		FLOW_OUTPUT=$(1)/filter_bank FLOW_CORNER=$$* FLOW_REPORTS=$(FLOW_BUILD)/filter_bank/reports \
		$(PNR) flow/stages/abstract.tcl,$(FLOW_BUILD)/filter_bank/logs/abstract_$(2)_$$*.log)

$(1)/filter_bank.lef: $(1)/filter_bank_slow.lib
$(1)/filter_bank_insertion.txt: $(1)/filter_bank_slow.lib
endef

$(eval $(call bank_views,$(BANK_PLACED_VIEWS),repair))
$(eval $(call bank_views,$(BANK_VIEWS),final))

# The routed abstract must match the placed one that the top's floorplan took.
$(BANK_VIEWS)/abstract.checked: $(BANK_VIEWS)/filter_bank.lef $(BANK_PLACED_VIEWS)/filter_bank.lef
	diff $(BANK_PLACED_VIEWS)/filter_bank.lef $(BANK_VIEWS)/filter_bank.lef
	touch $@

.PHONY: placed-abstract-filter_bank abstract-filter_bank

placed-abstract-filter_bank: $(BANK_PLACED_VIEWS)/filter_bank.lef $(BANK_PLACED_VIEWS)/filter_bank_typical.lib \
	$(BANK_PLACED_VIEWS)/filter_bank_fast.lib
abstract-filter_bank: $(BANK_VIEWS)/filter_bank.lef $(BANK_VIEWS)/filter_bank_typical.lib \
	$(BANK_VIEWS)/filter_bank_fast.lib $(BANK_VIEWS)/abstract.checked

$(FLOW_BUILD)/home_agent/floorplan.odb: | placed-abstract-filter_bank
$(FLOW_BUILD)/home_agent/synth.v: | placed-abstract-filter_bank
$(FLOW_BUILD)/home_agent/clock_tree.odb: | abstract-filter_bank

# GDS
# Our own merge reads each level's final DEF through the platform's layer map and puts the cells' own
# layouts in place of their LEF views: the standard cells', and at the top the routed bank's. The SRAMs have
# no layout and stay black boxes.
MERGE_GDS := python3 scripts/merge_gds.py
GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
	$(FLOW_PLATFORM)/lef/fakeram_32x46.lef
GDS_CELLS := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(call merge_gds,BLOCK,FOLDER,LEFS,GDS): FOLDER/final.def to FOLDER/final.gds
merge_gds = $(MERGE_GDS) --def $(2)/final.def --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt --top $(1) \
	$(foreach lef,$(GDS_LEFS) $(3),--lef $(abspath $(lef))) $(foreach gds,$(GDS_CELLS) $(4),--gds $(gds)) \
	--black_box '^fakeram_' --output $(2)/final.gds
merge_top_gds = $(call merge_gds,home_agent,$(1),$(BANK_VIEWS)/filter_bank.lef,$(FLOW_BUILD)/filter_bank/final.gds)

$(FLOW_BUILD)/filter_bank/final.gds: $(FLOW_BUILD)/filter_bank/final.odb scripts/merge_gds.py
	$(call run_logged,$(call merge_gds,filter_bank,$(FLOW_BUILD)/filter_bank),$(FLOW_BUILD)/filter_bank/logs/gds.log)

$(FLOW_BUILD)/home_agent/final.gds: $(FLOW_BUILD)/home_agent/final.odb $(FLOW_BUILD)/filter_bank/final.gds \
		scripts/merge_gds.py
	$(call run_logged,$(call merge_top_gds,$(FLOW_BUILD)/home_agent),$(FLOW_BUILD)/home_agent/logs/gds.log)

.PHONY: gds-filter_bank gds-home_agent

gds-filter_bank: $(FLOW_BUILD)/filter_bank/final.gds
gds-home_agent: $(FLOW_BUILD)/home_agent/final.gds

# METAL-ONLY ECO
# A later stepping of the top is made by a metal-only ECO on the released top: flow/stages/metal_eco.tcl applies a
# patch of spare cells that keeps the function, and flow/stages/spare_eco.tcl one that may change it over new nets.
# Both stages are tested on this release's own routed top, each in a folder of its own. A patch that changes nothing
# in the function is applied by each, the metal-only one merged to GDS as the final GDS is, for the mask list, and
# then each stage must stop on each bad patch in tests/cases.
ECO_TEST_BUILD := $(BUILD)/eco_test
ECO_TEST_PATCH := tests/cases/eco_spare_inverter.eco
ECO_TEST_LAYERS := M2-M4
ECO_TEST_INPUTS := flow/stages/metal_eco.tcl $(FLOW_LIB) flow/lib/eco.tcl flow/lib/scan.tcl flow/home_agent/setup.tcl \
	constraints/home_agent.sdc tools/tools.mk $(BANK_VIEWS)/views.key
SPARE_TEST_BUILD := $(ECO_TEST_BUILD)/spare
SPARE_TEST_PATCH := tests/cases/eco_spare_pair.eco
SPARE_TEST_INPUTS := flow/stages/spare_eco.tcl $(FLOW_LIB) flow/lib/eco.tcl flow/lib/scan.tcl flow/home_agent/setup.tcl \
	constraints/home_agent.sdc tools/tools.mk $(BANK_VIEWS)/views.key

# $(call eco_stage,STAGE,INPUT,OUTPUT,PATCH): STAGE is metal_eco or spare_eco
eco_stage = env FLOW_BLOCK=home_agent FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=constraints/home_agent.sdc FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_REPORTS=$(dir $(3))reports \
	FLOW_ECO_PATCH=$(4) FLOW_ECO_LAYERS=$(ECO_TEST_LAYERS) $(TOP_ROUTE_SETTINGS) $(PNR) flow/stages/$(1).tcl

$(ECO_TEST_BUILD)/final.key: $(FLOW_BUILD)/home_agent/final.key $(ECO_TEST_PATCH) $(ECO_TEST_INPUTS) FORCE
	$(call write_key,$(FLOW_THREADS) $(ECO_TEST_LAYERS))

$(ECO_TEST_BUILD)/final.odb: $(ECO_TEST_BUILD)/final.key | $(FLOW_BUILD)/home_agent/final.odb abstract-filter_bank
	$(call run_logged,$(call eco_stage,metal_eco,$(FLOW_BUILD)/home_agent/final.odb,$(ECO_TEST_BUILD)/final,$(ECO_TEST_PATCH)),\
		$(ECO_TEST_BUILD)/logs/metal_eco.log)

$(ECO_TEST_BUILD)/final.gds: $(ECO_TEST_BUILD)/final.odb $(FLOW_BUILD)/filter_bank/final.gds scripts/merge_gds.py
	$(call run_logged,$(call merge_top_gds,$(ECO_TEST_BUILD)),$(ECO_TEST_BUILD)/logs/gds.log)

$(SPARE_TEST_BUILD)/final.key: $(FLOW_BUILD)/home_agent/final.key $(SPARE_TEST_PATCH) $(SPARE_TEST_INPUTS) FORCE
	$(call write_key,$(FLOW_THREADS) $(ECO_TEST_LAYERS))

$(SPARE_TEST_BUILD)/final.odb: $(SPARE_TEST_BUILD)/final.key | $(FLOW_BUILD)/home_agent/final.odb abstract-filter_bank
	$(call run_logged,$(call eco_stage,spare_eco,$(FLOW_BUILD)/home_agent/final.odb,$(SPARE_TEST_BUILD)/final,$(SPARE_TEST_PATCH)),\
		$(SPARE_TEST_BUILD)/logs/spare_eco.log)

# A stage must stop on a bad patch, name the fault that the case's line "# Fault: TEXT" gives, and write no
# database.
# $(call bad_patch,STAGE,FOLDER,CASE,START)
define bad_patch
	@mkdir -p $(2)
	@if $(call eco_stage,$(1),$(4),$(2)/$(3),tests/cases/eco_$(3).eco) >$(2)/$(3).log 2>&1; then \
		echo "the ECO stage applied tests/cases/eco_$(3).eco"; exit 1; fi
	@grep 'eco patch: ' $(2)/$(3).log
	@fault=$$(sed -n '/^# Fault: /{s///p;q}' tests/cases/eco_$(3).eco); \
	if [ -z "$$fault" ]; then echo "tests/cases/eco_$(3).eco names no fault"; exit 1; fi; \
	sed -n 's/^.*eco patch: line [0-9]*: //p' $(2)/$(3).log | cut -c1-$${#fault} | grep -qxF -e "$$fault" || \
		{ echo "the ECO stage did not name the fault '$$fault'"; exit 1; }
	@test ! -e $(2)/$(3).odb || { echo "the ECO stage wrote $(2)/$(3).odb"; exit 1; }
	@echo "$(1) stops as it must on tests/cases/eco_$(3).eco"
endef

.PHONY: test-metal-eco test-spare-eco eco-cases

test-metal-eco: $(ECO_TEST_BUILD)/final.gds
	@head -n 1 $(ECO_TEST_BUILD)/reports/metal_eco_patch.txt
	@rm -rf $(ECO_TEST_BUILD)/bad
	$(call bad_patch,metal_eco,$(ECO_TEST_BUILD)/bad,missing_cell,$(FLOW_BUILD)/home_agent/final.odb)
	$(call bad_patch,metal_eco,$(ECO_TEST_BUILD)/bad,not_spare,$(FLOW_BUILD)/home_agent/final.odb)
	$(call bad_patch,metal_eco,$(ECO_TEST_BUILD)/bad,missing_net,$(FLOW_BUILD)/home_agent/final.odb)
	$(call bad_patch,metal_eco,$(ECO_TEST_BUILD)/bad,in_use,$(ECO_TEST_BUILD)/final.odb)

# The functional stage's own patch, which declares a new net, then the same bad patches on it and one that declares
# a net of the netlist as new
test-spare-eco: $(SPARE_TEST_BUILD)/final.odb $(ECO_TEST_BUILD)/final.odb
	@head -n 1 $(SPARE_TEST_BUILD)/reports/spare_eco_patch.txt
	@rm -rf $(SPARE_TEST_BUILD)/bad
	$(call bad_patch,spare_eco,$(SPARE_TEST_BUILD)/bad,missing_cell,$(FLOW_BUILD)/home_agent/final.odb)
	$(call bad_patch,spare_eco,$(SPARE_TEST_BUILD)/bad,not_spare,$(FLOW_BUILD)/home_agent/final.odb)
	$(call bad_patch,spare_eco,$(SPARE_TEST_BUILD)/bad,missing_net,$(FLOW_BUILD)/home_agent/final.odb)
	$(call bad_patch,spare_eco,$(SPARE_TEST_BUILD)/bad,in_use,$(ECO_TEST_BUILD)/final.odb)
	$(call bad_patch,spare_eco,$(SPARE_TEST_BUILD)/bad,net_exists,$(FLOW_BUILD)/home_agent/final.odb)

# The test patches name cells and nets of the routed top, which change with every synthesis of the top. They are
# written again from its netlist and placement, with each bad patch's fault, once the top is routed again.
eco-cases: | $(FLOW_BUILD)/home_agent/final.odb
	python3 scripts/eco_cases.py --netlist $(FLOW_BUILD)/home_agent/final.v --def $(FLOW_BUILD)/home_agent/final.def \
		--output tests/cases

# POWER SOURCES
# The points where the chip's grid lands on the top's M9 straps, written as sign-off's [power] sources
$(FLOW_BUILD)/home_agent/power_sources.toml: $(FLOW_BUILD)/home_agent/final.odb flow/home_agent/power_sources.tcl
	$(call run_logged,env FLOW_INPUT=$< FLOW_OUTPUT=$@ $(PNR) flow/home_agent/power_sources.tcl,\
		$(FLOW_BUILD)/home_agent/logs/power_sources.log)

.PHONY: power-sources-home_agent

power-sources-home_agent: $(FLOW_BUILD)/home_agent/power_sources.toml

# CHECKS
# $(call check_floorplan,BLOCK,LAYOUT,STAGE,SETTINGS)
check_floorplan = env CHECK_BLOCK=$(1) CHECK_LAYOUT=$(2) CHECK_STAGE=$(3) FLOW_PLATFORM=$(FLOW_PLATFORM) $(4) \
	$(PNR) scripts/check_floorplan.tcl

check-floorplan-filter_bank: $(FLOW_BUILD)/filter_bank/repair.odb
	$(call check_floorplan,filter_bank,$(FLOW_BUILD)/filter_bank/repair.odb,placed)

check-floorplan-home_agent: $(FLOW_BUILD)/home_agent/repair.odb
	$(call check_floorplan,home_agent,$(FLOW_BUILD)/home_agent/repair.odb,placed,$(TOP_SETTINGS))

# The routed levels, with their chains stitched: the bank is held to its routed utilization window. The top
# counts its own four chains, since the other sixteen start in the banks.
.PHONY: check-routed-filter_bank check-routed-home_agent

check-routed-filter_bank: $(FLOW_BUILD)/filter_bank/final.odb
	$(call check_floorplan,filter_bank,$(FLOW_BUILD)/filter_bank/final.odb,routed,CHECK_CHAINS=4)

check-routed-home_agent: $(FLOW_BUILD)/home_agent/final.odb
	$(call check_floorplan,home_agent,$(FLOW_BUILD)/home_agent/final.odb,routed,CHECK_CHAINS=4 $(TOP_ROUTE_SETTINGS))

# The floorplan check must fail on a bank whose tag macro is not mirrored.
test-check-floorplan: $(FLOW_BUILD)/platform.done
	@if $(call check_floorplan,filter_bank,tests/cases/floorplan_unmirrored_tag.def,placed) \
		>$(FLOW_BUILD)/test_check_floorplan.log 2>&1; then \
		echo "check_floorplan passed a bank with an unmirrored tag macro"; exit 1; fi
	@grep 'FAIL macros: .*u_tag_ram1.u_macro is R0, not mirrored' $(FLOW_BUILD)/test_check_floorplan.log
	@echo "check_floorplan fails as it must on tests/cases/floorplan_unmirrored_tag.def"

# The 256x128 check must fail on a netlist that instantiates the withdrawn shape.
test-check-no-256x128:
	@if scripts/check_no_256x128.sh tests/cases/netlist_with_256x128.v >/dev/null; then \
		echo "check_no_256x128.sh passed a netlist with fakeram_256x128"; exit 1; fi
	@echo "check_no_256x128.sh fails as it must on tests/cases/netlist_with_256x128.v"

# The CI flow: the bank through placement (global placement, design repair, legal placement). Each stage
# stops on a name in the constraints that matches nothing, and the repair stage on an unconstrained
# endpoint, an illegal macro or an unconnected supply pin.
ci-flow: check-floorplan-filter_bank test-check-floorplan test-check-no-256x128
	scripts/check_no_256x128.sh $(FLOW_BUILD)/filter_bank/synth.v $(FLOW_BUILD)/filter_bank/repair.def

# EARLY SIGN-OFF
# Constraints and taps of both placed levels, judged against the sign-off limits. An early run's best verdict
# is SIGNOFF PARTIAL, and no check may fail. The levels run side by side, each on EARLY_THREADS, and both are
# judged before the target fails.
EARLY_BUILD := build/signoff
EARLY_THREADS ?= $(FLOW_THREADS)

.PHONY: check-early

check-early: place-filter_bank place-home_agent
	@mkdir -p $(EARLY_BUILD)
	@for block in filter_bank home_agent; do \
		signoff run signoff/$$block.toml --early $(FLOW_BUILD)/$$block/repair.def -j $(EARLY_THREADS) \
			--out $(EARLY_BUILD)/$$block.early >$(EARLY_BUILD)/$$block.early.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for block in filter_bank home_agent; do \
		log=$(EARLY_BUILD)/$$block.early.log; \
		echo "$$log"; \
		grep -E '^(FAIL|ERROR|SIGNOFF) |^ +(fail|error) ' $$log || tail -n 20 $$log; \
		if grep -qE '^(FAIL|ERROR) ' $$log || ! tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL '; then \
			echo "check-early: $$block is not SIGNOFF PARTIAL without a failed check"; status=1; fi; \
	done; \
	exit $$status

# PICTURES
# A picture of each level's layout, from the DEF of its last stage. Each script loads its layout inside the GUI's
# session, which runs without a display here. Started after a layout is loaded, the GUI begins drawing it in the
# background, and a picture saved meanwhile can come out with the outline alone.
PICTURE_BUILD := build/pictures
PICTURE_STAGE ?= repair

$(PICTURE_BUILD)/filter_bank.png: $(FLOW_BUILD)/filter_bank/$(PICTURE_STAGE).odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,env PICTURE_LAYOUT=$(FLOW_BUILD)/filter_bank/$(PICTURE_STAGE).def PICTURE_IMAGE=$@ \
		FLOW_PLATFORM=$(FLOW_PLATFORM) $(DRAW) scripts/layout_picture.tcl,$(PICTURE_BUILD)/filter_bank.log)

$(PICTURE_BUILD)/home_agent.png: $(FLOW_BUILD)/home_agent/$(PICTURE_STAGE).odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,env PICTURE_LAYOUT=$(FLOW_BUILD)/home_agent/$(PICTURE_STAGE).def PICTURE_IMAGE=$@ \
		FLOW_PLATFORM=$(FLOW_PLATFORM) $(TOP_SETTINGS) $(DRAW) scripts/layout_picture.tcl,$(PICTURE_BUILD)/home_agent.log)

# The ECO stage's test patch on the top: its nets and cells over the spare cluster and the read data logic, from the
# test's DEF
ECO_PICTURE_AREA := 0 240 100 262

$(PICTURE_BUILD)/home_agent_eco.png: $(ECO_TEST_BUILD)/final.odb scripts/eco_picture.tcl $(ECO_TEST_PATCH)
	@mkdir -p $(@D)
	$(call run_logged,env PICTURE_LAYOUT=$(ECO_TEST_BUILD)/final.def PICTURE_IMAGE=$@ \
		PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_PATCH=$(ECO_TEST_PATCH) FLOW_PLATFORM=$(FLOW_PLATFORM) \
		$(TOP_SETTINGS) $(DRAW) scripts/eco_picture.tcl,$(PICTURE_BUILD)/home_agent_eco.log)
	@test -s $@

# The top's clk tree over its routed layout: the trunk to the banks and the delay chains in the first highlight
# colour, the rest of the tree in the second
$(PICTURE_BUILD)/home_agent_clock.png: $(FLOW_BUILD)/home_agent/final.odb scripts/clock_picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,env PICTURE_LAYOUT=$(FLOW_BUILD)/home_agent/final.def PICTURE_IMAGE=$@ PICTURE_CLOCK=clk \
		FLOW_PLATFORM=$(FLOW_PLATFORM) $(TOP_SETTINGS) $(DRAW) scripts/clock_picture.tcl,$(PICTURE_BUILD)/home_agent_clock.log)
	@test -s $@

.PHONY: picture-filter_bank picture-home_agent picture-eco picture-clock

picture-eco: $(PICTURE_BUILD)/home_agent_eco.png
picture-clock: $(PICTURE_BUILD)/home_agent_clock.png

picture-filter_bank: $(PICTURE_BUILD)/filter_bank.png
picture-home_agent: $(PICTURE_BUILD)/home_agent.png

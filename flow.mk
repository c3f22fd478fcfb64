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
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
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
TOP_MACRO_LIBS := $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(FLOW_BUILD)/filter_bank/views/filter_bank_slow.lib

$(eval $(call synthesis,filter_bank,$(BANK_RTL),$(BANK_MACRO_LIBS),rst_n))
$(eval $(call synthesis,home_agent,$(TOP_RTL),$(TOP_MACRO_LIBS),rst_n axi_rst_n))

synth-filter_bank: $(FLOW_BUILD)/filter_bank/synth.v
synth-home_agent: $(FLOW_BUILD)/home_agent/synth.v

# LAYOUT
# Stages in order: floorplan (outline, macros, taps, power grid, pins), scan (flops swapped for their scan
# twins), place (global placement), repair (design rules, legal placement, slow-corner timing). Each
# saves a database and a DEF.
# $(call layout_stage,BLOCK,STAGE,INPUT,INPUT_KEY,SETTINGS)
define layout_stage
$(FLOW_BUILD)/$(1)/$(2).key: $(4) $(FLOW_TCL) flow/stages/$(2).tcl $(wildcard flow/$(1)/*.tcl) \
		constraints/$(1).sdc tools/tools.mk FORCE
	$$(call write_key,$(FLOW_THREADS) $(5))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).key | $(3)
	$$(call run_logged,env FLOW_BLOCK=$(1) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
		FLOW_SDC=constraints/$(1).sdc FLOW_INPUT=$(3) FLOW_OUTPUT=$(FLOW_BUILD)/$(1)/$(2) \
		FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports $(5) $(PNR) flow/stages/$(2).tcl,$(FLOW_BUILD)/$(1)/logs/$(2).log)
endef

# $(call layout,BLOCK,SETTINGS,EXTRA_KEY)
define layout
$(call layout_stage,$(1),floorplan,$(FLOW_BUILD)/$(1)/synth.v,$(FLOW_BUILD)/$(1)/synth.key $(3),$(2))
$(call layout_stage,$(1),scan,$(FLOW_BUILD)/$(1)/floorplan.odb,$(FLOW_BUILD)/$(1)/floorplan.key,$(2))
$(call layout_stage,$(1),place,$(FLOW_BUILD)/$(1)/scan.odb,$(FLOW_BUILD)/$(1)/scan.key,$(2))
$(call layout_stage,$(1),repair,$(FLOW_BUILD)/$(1)/place.odb,$(FLOW_BUILD)/$(1)/place.key,$(2))
endef

BANK_VIEWS := $(FLOW_BUILD)/filter_bank/views
TOP_SETTINGS := FLOW_BLOCKS=filter_bank FLOW_BLOCK_VIEWS=$(BANK_VIEWS)

$(eval $(call layout,filter_bank,,))
$(eval $(call layout,home_agent,$(TOP_SETTINGS),$(BANK_VIEWS)/views.key))

place-filter_bank: $(FLOW_BUILD)/filter_bank/repair.odb
place-home_agent: $(FLOW_BUILD)/home_agent/repair.odb

# BANK VIEWS
# The top places the bank as a block: its abstract LEF, and a Liberty view of each corner written in a
# session of its own. The views' constraints leave out set_driving_cell, which would otherwise count the
# clock port's driver into every arc.
$(BANK_VIEWS)/views.key: $(FLOW_BUILD)/filter_bank/repair.key flow/stages/abstract.tcl $(FLOW_TCL) FORCE
	$(call write_key,$(FLOW_THREADS))

$(BANK_VIEWS)/filter_bank.sdc: $(BANK_VIEWS)/views.key
	grep -v '^set_driving_cell' constraints/filter_bank.sdc >$@

$(BANK_VIEWS)/filter_bank_%.lib: $(BANK_VIEWS)/views.key $(BANK_VIEWS)/filter_bank.sdc | $(FLOW_BUILD)/filter_bank/repair.odb
	$(call run_logged,env FLOW_BLOCK=filter_bank FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
		FLOW_SDC=$(BANK_VIEWS)/filter_bank.sdc FLOW_INPUT=$(FLOW_BUILD)/filter_bank/repair.odb \
		FLOW_OUTPUT=$(BANK_VIEWS)/filter_bank FLOW_CORNER=$* FLOW_REPORTS=$(FLOW_BUILD)/filter_bank/reports \
		$(PNR) flow/stages/abstract.tcl,$(FLOW_BUILD)/filter_bank/logs/abstract_$*.log)

$(BANK_VIEWS)/filter_bank.lef: $(BANK_VIEWS)/filter_bank_slow.lib

abstract-filter_bank: $(BANK_VIEWS)/filter_bank.lef $(BANK_VIEWS)/filter_bank_typical.lib $(BANK_VIEWS)/filter_bank_fast.lib

$(FLOW_BUILD)/home_agent/floorplan.odb: | abstract-filter_bank
$(FLOW_BUILD)/home_agent/synth.v: | abstract-filter_bank

# CHECKS
# $(call check_floorplan,BLOCK,LAYOUT,STAGE,SETTINGS)
check_floorplan = env CHECK_BLOCK=$(1) CHECK_LAYOUT=$(2) CHECK_STAGE=$(3) FLOW_PLATFORM=$(FLOW_PLATFORM) $(4) \
	$(PNR) scripts/check_floorplan.tcl

check-floorplan-filter_bank: $(FLOW_BUILD)/filter_bank/repair.odb
	$(call check_floorplan,filter_bank,$(FLOW_BUILD)/filter_bank/repair.odb,placed)

check-floorplan-home_agent: $(FLOW_BUILD)/home_agent/repair.odb
	$(call check_floorplan,home_agent,$(FLOW_BUILD)/home_agent/repair.odb,placed,$(TOP_SETTINGS))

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
# is SIGNOFF PARTIAL, and no check may fail. The levels run one after the other, each on the flow's threads,
# and both are judged before the target fails.
EARLY_BUILD := build/signoff

.PHONY: check-early

check-early: place-filter_bank place-home_agent
	@mkdir -p $(EARLY_BUILD)
	@status=0; \
	for block in filter_bank home_agent; do \
		log=$(EARLY_BUILD)/$$block.early.log; \
		echo "$$log"; \
		signoff run signoff/$$block.toml --early $(FLOW_BUILD)/$$block/repair.def -j $(FLOW_THREADS) \
			--out $(EARLY_BUILD)/$$block.early >$$log 2>&1 || true; \
		grep -E '^(FAIL|ERROR|SIGNOFF) |^ +(fail|error) ' $$log || tail -n 20 $$log; \
		if grep -qE '^(FAIL|ERROR) ' $$log || ! tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL '; then \
			echo "check-early: $$block is not SIGNOFF PARTIAL without a failed check"; status=1; fi; \
	done; \
	exit $$status

# PICTURES
# A picture of each level's layout, from the DEF of its last stage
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

.PHONY: picture-filter_bank picture-home_agent

picture-filter_bank: $(PICTURE_BUILD)/filter_bank.png
picture-home_agent: $(PICTURE_BUILD)/home_agent.png

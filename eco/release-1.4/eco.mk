# SETTINGS
# The top's third stepping, as a functional metal-only ECO on this release's routed top. The frozen design's RTL,
# bench and flow stay as they are. The RTL and bench patches in eco/ack_entry_error are applied to a copy under
# ECO_SOURCE, which synthesis and sign-off read, and flow/stages/spare_eco.tcl wires the spare cells of the
# netlist patch into the routed top. The banks are this release's, unchanged.
ECO_NAME := ack_entry_error
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_TOP := $(ECO_BUILD)/home_agent
ECO_LAYERS := M2-M4
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_NETLIST_PATCH := $(ECO_DIR)/spares.eco

.PHONY: eco-source eco-synth eco-home_agent test-spare-eco

# SOURCE COPY
# rtl/, tb/ and the design file, patched. The design file's paths lead into the copy.
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/bench.mk tb/cells/*.v) design.json

$(ECO_SOURCE)/source.key: $(ECO_COPIED) $(ECO_PATCHES) eco.mk FORCE
	$(call write_key,$(ECO_SOURCE))

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/source.key
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) <$$patch; done
	python3 -c 'import json, sys; \
		source = sys.argv[1]; \
		design = json.load(open("design.json")); \
		design["files"] = [source + "/" + name for name in design["files"]]; \
		bench = design["bench"]; \
		bench["files"] = [source + "/" + name for name in bench["files"]]; \
		bench["inc"] = [source + "/" + name for name in bench["inc"]]; \
		design["model"] = source + "/" + design["model"]; \
		json.dump(design, open(source + "/design.json", "w"), indent=2)' $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

# SYNTHESIS
# The patched RTL synthesized as the top is, for sign-off's equivalence of the ECO'd netlist. Nothing is placed
# from it.
ECO_RTL = $(filter-out %/rtl/bank_%.sv %/rtl/filter_bank.sv %/rtl/sram_32x46.sv,$(call design_files,$(ECO_SOURCE)/design.json))

$(ECO_BUILD)/synth.key: $(ECO_SOURCE)/design.json $(ECO_SOURCE)/source.key constraints/home_agent.sdc $(SYNTH_SCRIPT) tools/tools.mk \
		$(FLOW_BUILD)/platform.key $(TOP_MACRO_LIBS) FORCE
	$(call write_key,$(SYNTH_DONT_USE) rst_n axi_rst_n $(FLOW_THREADS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key | $(FLOW_BUILD)/platform.done
	@mkdir -p $(ECO_BUILD)/synth
	$(call run_logged,env SYNTH_TOP=home_agent SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=constraints/home_agent.sdc \
		SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_TECH_LEF=$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
		SYNTH_RESETS="rst_n axi_rst_n" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_STAGES=$(ECO_BUILD)/synth/stages \
		SYNTH_REPORTS=$(ECO_BUILD)/synth SYNTH_NETLIST=$@ $(SYNTH) $(SYNTH_SCRIPT),$(ECO_BUILD)/logs/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_BUILD)/synth/results.txt

eco-synth: $(ECO_BUILD)/synth.v

# STAGE
# $(call spare_eco,INPUT,OUTPUT,PATCH)
spare_eco = env FLOW_BLOCK=home_agent FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=constraints/home_agent.sdc FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_REPORTS=$(dir $(2))reports \
	FLOW_ECO_PATCH=$(3) FLOW_ECO_LAYERS=$(ECO_LAYERS) $(TOP_ROUTE_SETTINGS) $(PNR) flow/stages/spare_eco.tcl

ECO_STAGE_INPUTS := flow/stages/spare_eco.tcl $(FLOW_LIB) flow/lib/scan.tcl flow/home_agent/setup.tcl \
	constraints/home_agent.sdc tools/tools.mk $(BANK_VIEWS)/views.key

$(ECO_TOP)/final.key: $(FLOW_BUILD)/home_agent/final.key $(ECO_NETLIST_PATCH) $(ECO_STAGE_INPUTS) FORCE
	$(call write_key,$(FLOW_THREADS) $(ECO_LAYERS))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.key | $(FLOW_BUILD)/home_agent/final.odb abstract-filter_bank
	$(call run_logged,$(call spare_eco,$(FLOW_BUILD)/home_agent/final.odb,$(ECO_TOP)/final,$(ECO_NETLIST_PATCH)),\
		$(ECO_TOP)/logs/spare_eco.log)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(FLOW_BUILD)/filter_bank/final.gds scripts/merge_gds.py
	$(call run_logged,$(call merge_top_gds,$(ECO_TOP)),$(ECO_TOP)/logs/gds.log)

eco-home_agent: $(ECO_TOP)/final.gds $(ECO_BUILD)/synth.v $(ECO_SOURCE)/design.json

# TESTS
# The bad patches of the metal-only ECO stage, and one that declares a net of the netlist as new, on this stage
test-spare-eco: $(FLOW_BUILD)/home_agent/final.odb $(ECO_TEST_BUILD)/final.odb
	@rm -rf $(ECO_BUILD)/bad
	$(call bad_patch,spare_eco,$(ECO_BUILD)/bad,missing_cell,$(FLOW_BUILD)/home_agent/final.odb,cell spare_99_inv is missing)
	$(call bad_patch,spare_eco,$(ECO_BUILD)/bad,not_spare,$(FLOW_BUILD)/home_agent/final.odb,_24260_ is not a spare)
	$(call bad_patch,spare_eco,$(ECO_BUILD)/bad,missing_net,$(FLOW_BUILD)/home_agent/final.odb,net _99999_ is missing)
	$(call bad_patch,spare_eco,$(ECO_BUILD)/bad,in_use,$(ECO_TEST_BUILD)/final.odb,spare spare_12_inv is already in use)
	$(call bad_patch,spare_eco,$(ECO_BUILD)/bad,net_exists,$(FLOW_BUILD)/home_agent/final.odb,net _11992_ is already in the netlist)

# PICTURE
# The ECO's nets and cells over spare clusters 8 and 2 and the error logic between them
ECO_TOP_PICTURE_AREA := 62 226 126 266

$(PICTURE_BUILD)/home_agent_$(ECO_NAME).png: $(ECO_TOP)/final.odb scripts/eco_picture.tcl $(ECO_NETLIST_PATCH)
	@mkdir -p $(@D)
	$(call run_logged,env PICTURE_LAYOUT=$(ECO_TOP)/final.def PICTURE_IMAGE=$@ \
		PICTURE_AREA="$(ECO_TOP_PICTURE_AREA)" PICTURE_PATCH=$(ECO_NETLIST_PATCH) FLOW_PLATFORM=$(FLOW_PLATFORM) \
		$(TOP_SETTINGS) $(DRAW_HIGHLIGHTS) scripts/eco_picture.tcl,$(PICTURE_BUILD)/home_agent_$(ECO_NAME).log)
	@test -s $@

.PHONY: picture-eco-top

picture-eco-top: $(PICTURE_BUILD)/home_agent_$(ECO_NAME).png

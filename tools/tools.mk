# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
# A layout script runs as: $(PNR) SCRIPT
PNR = laypnr -no_splash -threads $(FLOW_THREADS) -exit

# EXTRACTION
# The router's own extraction reads up to 16% less capacitance on long clock wires than sign-off's, so the routed
# layout is extracted for the eco stage as sign-off extracts it, by OpenROAD: $(RCX) SCRIPT
RCX = openroad -no_splash -threads $(FLOW_THREADS) -exit

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# EQUIVALENCE
# The last netlist of the CI flow, the bank after placement and repair with its flops swapped for scan
# flops, is proved equal to the bank's RTL. Scan is held off and the scan outputs leave both sides. Only
# exit 0 passes: 1 is a difference, 2 an undecided proof or a spent budget.
EQUIV_BUILD := build/equiv
EQUIV_WALL_S := 1200
EQUIV_THREADS ?= $(FLOW_THREADS)
EQUIV_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)))

# $(call prepare_equivalence,FOLDER): the layout netlist, the reference and the job file
prepare_equivalence = env EQUIV_DIR=$(1) EQUIV_TOP=filter_bank EQUIV_RTL="$(BANK_RTL)" \
	EQUIV_LAYOUT=$(FLOW_BUILD)/filter_bank/repair.odb EQUIV_HINTS=$(FLOW_BUILD)/filter_bank/synth/stages \
	EQUIV_LIBS="$(EQUIV_CELL_LIBS) $(BANK_MACRO_LIBS)" \
	EQUIV_REFERENCE_LIBS="$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BANK_MACRO_LIBS)" \
	EQUIV_CLOCKS=clk EQUIV_HOLD=scan_en=0 EQUIV_REMOVE_PORTS=scan_out EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_PNR="$(PNR)" tools/equivalence.sh

# $(call prove_equivalence,FOLDER): leaves eqcheck's exit status in the shell variable status
prove_equivalence = cd "$$(realpath $(1))" && status=0 && \
	{ $(EQUIV) --config job.yaml >eqcheck.out 2>&1 || status=$$?; } && \
	{ grep -o 'Verdict: .*' eqcheck.out || tail -n 20 eqcheck.out; }

.PHONY: check-equivalence test-check-equivalence

check-equivalence: place-filter_bank
	@$(call prepare_equivalence,$(EQUIV_BUILD)/filter_bank)
	@$(call prove_equivalence,$(EQUIV_BUILD)/filter_bank); \
	if [ $$status -ne 0 ]; then echo "check-equivalence: eqcheck exit $$status, see $(EQUIV_BUILD)/filter_bank"; exit 1; fi

# The same proof on a copy of the netlist whose first XOR gate is made an XNOR must end in a difference.
test-check-equivalence: place-filter_bank
	@$(call prepare_equivalence,$(EQUIV_BUILD)/filter_bank_flipped)
	@cd $(EQUIV_BUILD)/filter_bank_flipped/in && \
	sed -E '0,/ XOR2x([0-9p]+)_ASAP7_75t_(L|SL) /s// XNOR2x\1_ASAP7_75t_\2 /' layout.v >flipped.v && \
	{ diff layout.v flipped.v || true; } >../edit.diff && cat ../edit.diff && \
	if [ $$(grep -c '^>' ../edit.diff) -ne 1 ]; then echo "test-check-equivalence: the edit is not one line"; exit 1; fi && \
	mv flipped.v layout.v
	@$(call prove_equivalence,$(EQUIV_BUILD)/filter_bank_flipped); \
	if [ $$status -ne 1 ]; then echo "test-check-equivalence: eqcheck exit $$status on a changed gate, not 1"; exit 1; fi; \
	echo "check-equivalence fails as it must on a netlist with one XOR made an XNOR"

# PICTURES
# OpenROAD draws a layout from its DEF without a display, in the session of its GUI.
DRAW := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit

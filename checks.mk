# SETTINGS
# The project's own checks of what sign-off doesn't judge. Each judges the results that exist and fails
# when one is missing; none builds a layout. This file uses tb/bench.mk's SRAM models, so it is included
# after it.
CHECK_BUILD := build/checks
CHECK_THREADS ?= 3

# The top's layout and sources that the checks judge
CHECK_TOP_LAYOUT ?= $(FLOW_BUILD)/home_agent
CHECK_TOP_SYNTH ?= $(CHECK_TOP_LAYOUT)/synth.v
CHECK_TOP_DESIGN ?= design.json
CHECK_RTL ?= rtl
CHECK_BENCH ?= tb

include tools/checks.mk

.PHONY: check-scan-shift check-reset-x check-flat-timing check-clock-offset check-targets \
	test-check-scan-shift test-check-reset-x test-check-flat-timing test-check-clock-offset test-check-targets \
	$(foreach check,scan-shift reset-x targets,$(check)-filter_bank $(check)-home_agent)

# Each level is judged, and the target fails if any level fails.
# $(call each_level,TARGET_PREFIX)
define each_level
	@status=0; \
	for block in filter_bank home_agent; do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)-$$block || status=1; \
		echo "$(1)-$$block: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status
endef

# A missing input is a failure, with the file named.
# $(call require,CHECK,FILES)
require = for input in $(2); do \
		test -r $$input || { echo "FAIL $(1): $$input is missing"; exit 1; }; \
	done

# MODELS
# The kit's cell models under the names of the netlists' cells, and the SRAM models of the bench
CHECK_CELLS := $(CHECK_BUILD)/cells/kit_cells.v
CHECK_MODELS := $(CHECK_CELLS) $(BENCH_RAMS)

$(CHECK_CELLS): scripts/kit_cell_models.sh | $(FLOW_BUILD)/platform.done
	scripts/kit_cell_models.sh $(FLOW_PLATFORM)/verilog/stdcell $@

# SCAN SHIFT
# A random pattern goes through every chain in shift mode at 100 MHz, and each scan_out must give it back
# after as many shifts as the chain has flops, inverted where the chain's record says. At the top, a chain
# that passes through a bank counts the bank's chain from the bank's record and the top's own flops before
# and after it.
# $(call scan_shift,FOLDER,TOP,NETLISTS,CHAINS,BENCH_OPTIONS): the top's netlist is the last one.
define scan_shift
	$(call require,scan shift $(2),$(3) $(4)) && \
	mkdir -p $(1) && \
	python3 scripts/scan_bench.py --netlist $(lastword $(3)) --top $(2) --chains $(4) $(5) \
		--output $(1)/scan_shift_tb.sv && \
	status=0 && \
	{ $(call check_simulate,scan_shift_tb,$(CHECK_MODELS) $(3) $(1)/scan_shift_tb.sv) >$(1)/simulation.log 2>&1 \
		|| status=$$?; } && \
	{ grep -E '^(pass|FAIL|ERROR|SCAN SHIFT)' $(1)/simulation.log || tail -n 20 $(1)/simulation.log; } && \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/simulation.log
endef

check-scan-shift:
	$(call each_level,scan-shift)

scan-shift-filter_bank: $(CHECK_MODELS)
	@$(call scan_shift,$(CHECK_BUILD)/scan/filter_bank,filter_bank,$(FLOW_BUILD)/filter_bank/final.v,\
		$(FLOW_BUILD)/filter_bank/scan_chains.txt)

scan-shift-home_agent: $(CHECK_MODELS)
	@$(call scan_shift,$(CHECK_BUILD)/scan/home_agent,home_agent,\
		$(FLOW_BUILD)/filter_bank/final.v $(CHECK_TOP_LAYOUT)/final.v,$(CHECK_TOP_LAYOUT)/scan_chains.txt,\
		--block-chains $(FLOW_BUILD)/filter_bank/scan_chains.txt --clocks clk$(comma)axi_clk)

# The check must fail on a netlist whose second chain skips a flop that its record lists.
test-check-scan-shift: $(CHECK_MODELS)
	@if ( $(call scan_shift,$(CHECK_BUILD)/test_scan_shift,scan_case,tests/cases/scan_shift_short_chain.v,\
		tests/cases/scan_shift_short_chain.txt) ) >$(CHECK_BUILD)/test_scan_shift.log 2>&1; then \
		cat $(CHECK_BUILD)/test_scan_shift.log; echo "the scan shift check passed a broken chain"; exit 1; fi
	@grep '^FAIL scan_in\[1\] to scan_out\[1\]' $(CHECK_BUILD)/test_scan_shift.log
	@echo "the scan shift check fails as it must on tests/cases/scan_shift_short_chain.v"

# RESET
# The RTL of the top, and the routed bank's netlist, start with every register unknown. Both resets are
# applied, then each alone in mid-run, with idle inputs, and no valid, ready, credit or AXI response output
# may be unknown once a reset has acted.
# $(call reset_x,FOLDER,TOP,PORTS,FILES,CLOCKS)
define reset_x
	$(call require,reset $(2),$(3) $(4)) && \
	mkdir -p $(1) && \
	python3 scripts/reset_bench.py --ports $(3) --top $(2) --clocks $(5) --output $(1)/reset_x_tb.sv && \
	status=0 && \
	{ $(call check_simulate,reset_x_tb,$(4) $(1)/reset_x_tb.sv) >$(1)/simulation.log 2>&1 || status=$$?; } && \
	{ grep -E '^(FAIL|ERROR|RESET X)' $(1)/simulation.log || tail -n 20 $(1)/simulation.log; } && \
	test $$status -eq 0 && grep -q '^RESET X PASS' $(1)/simulation.log
endef

# A missing design file stands for its files, so that the check names it.
TOP_RTL_FILES = $(or $(call design_files,$(CHECK_TOP_DESIGN)),$(CHECK_TOP_DESIGN))

check-reset-x:
	$(call each_level,reset-x)

reset-x-home_agent: $(CHECK_MODELS)
	@$(call reset_x,$(CHECK_BUILD)/reset/home_agent,home_agent,$(CHECK_RTL)/home_agent.sv,\
		$(CHECK_MODELS) $(TOP_RTL_FILES),clk$(comma)axi_clk)

reset-x-filter_bank: $(CHECK_MODELS)
	@$(call reset_x,$(CHECK_BUILD)/reset/filter_bank,filter_bank,$(FLOW_BUILD)/filter_bank/final.v,\
		$(CHECK_MODELS) $(FLOW_BUILD)/filter_bank/final.v,clk)

# The check must fail on a block whose write response valid has no reset.
test-check-reset-x:
	@if ( $(call reset_x,$(CHECK_BUILD)/test_reset_x,reset_case,tests/cases/reset_x_unreset_valid.sv,\
		tests/cases/reset_x_unreset_valid.sv,clk$(comma)axi_clk) ) >$(CHECK_BUILD)/test_reset_x.log 2>&1; then \
		cat $(CHECK_BUILD)/test_reset_x.log; echo "the reset check passed an output without reset"; exit 1; fi
	@grep -m 1 '^FAIL s_axi_bvalid is x' $(CHECK_BUILD)/test_reset_x.log
	@echo "the reset check fails as it must on tests/cases/reset_x_unreset_valid.sv"

# FLAT TIMING
# The top's netlist with every bank linked in as the bank's own netlist, each level's extracted parasitics
# (the bank's once for each instance), and the top's constraints, in each mode at the slow and the fast
# corner. Setup and hold slack must not be negative, and every driver must have parasitics. The netlists
# and parasitics are those of each level's last sign-off run, whose copy of the layout must be the flow's.
FLAT_BANK_RUN ?= build/signoff/filter_bank
FLAT_TOP_RUN ?= build/signoff/home_agent
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
	$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group))) $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram_32x46.lib

# $(call flat_timing,FOLDER,TOP,TOP_NETLIST,TOP_SPEF,BLOCK,BLOCK_NETLIST,BLOCK_SPEF,SDC[,MODES[,OFFSET]]): every
# mode and corner, each in a session of its own, and all are judged before the result. The word CORNER in a
# SPEF's path stands for the corner's name in sign-off (SS, FF). OFFSET is a clock and the time in ps by which
# its pin is moved. A slack printed with a minus sign is negative, even where it rounds to zero.
define flat_timing
	mkdir -p $(strip $(1)) && \
	status=0 && \
	for mode in $(or $(strip $(9)),$(FLAT_MODES)); do \
		for corner in $(FLAT_CORNERS); do \
			spef=$$( [ $$corner = slow ] && echo SS || echo FF ); \
			libs=$$( [ $$corner = slow ] && echo "$(call flat_libs,SS)" || echo "$(call flat_libs,FF)" ); \
			report=$(strip $(1))/$${mode}_$$corner; \
			env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$$report FLAT_TOP=$(strip $(2)) FLAT_BLOCK=$(strip $(5)) \
				FLAT_TOP_NETLIST=$(strip $(3)) FLAT_TOP_SPEF=$$(echo $(strip $(4)) | sed s/CORNER/$$spef/) FLAT_BLOCK_NETLIST=$(strip $(6)) \
				FLAT_BLOCK_SPEF=$$(echo $(strip $(7)) | sed s/CORNER/$$spef/) FLAT_SDC=$(strip $(8)) FLAT_LIBS="$$libs" \
				FLAT_OFFSET="$(strip $(10))" $(call check_timing,scripts/flat_timing.tcl) >$$report.log 2>&1 || { status=1; grep -E '^(FAIL|Error)' $$report.log \
				|| tail -n 5 $$report.log; continue; }; \
			setup=$$(awk '$$1 == "setup_slack" { print $$2 }' $$report.figures); \
			hold=$$(awk '$$1 == "hold_slack" { print $$2 }' $$report.figures); \
			open=$$(awk '$$1 == "unannotated_drivers" { print $$2 }' $$report.figures); \
			verdict=pass; \
			if awk -v setup=$$setup -v hold=$$hold -v open=$$open \
				'BEGIN { exit !(setup == "" || hold == "" || open == "" || setup < 0 || hold < 0 || open > 0 \
					|| setup ~ /^-/ || hold ~ /^-/) }'; \
			then verdict=FAIL; status=1; fi; \
			echo "$$verdict flat timing $$mode $$corner$(if $(strip $(10)),$(comma) $(strip $(10)) ps): setup $$setup ps, hold $$hold ps, $$open drivers without parasitics" \
				"(paths in $$report.setup.txt, $$report.hold.txt)"; \
		done; \
	done && \
	test $$status -eq 0
endef

# $(call flat_runs,CHECK): both sign-off runs are there and hold the layouts that the checks judge.
define flat_runs
	$(call require,$(1),$(FLAT_TOP_RUN)/layout/final.v $(FLAT_BANK_RUN)/layout/final.v \
		$(CHECK_TOP_LAYOUT)/final.def $(FLOW_BUILD)/filter_bank/final.def) && \
	for level in "$(FLAT_TOP_RUN) $(CHECK_TOP_LAYOUT)" "$(FLAT_BANK_RUN) $(FLOW_BUILD)/filter_bank"; do \
		set -- $$level; \
		if ! cmp -s $$2/final.def $$1/layout/final.def; then \
			echo "FAIL $(1): $$1 holds another layout than $$2; run sign-off on it first"; exit 1; fi; \
	done
endef

check-flat-timing:
	@$(call flat_runs,flat timing)
	@$(call flat_timing,$(CHECK_BUILD)/flat_timing,home_agent,$(FLAT_TOP_RUN)/layout/final.v,\
		$(FLAT_TOP_RUN)/parasitics/CORNER.spef,filter_bank,$(FLAT_BANK_RUN)/layout/final.v,\
		$(FLAT_BANK_RUN)/parasitics/CORNER.spef,constraints/home_agent.sdc)

# The check must fail on two copies of a block whose registers are three inverters apart, under a 40 ps clock.
test-check-flat-timing:
	@mkdir -p $(CHECK_BUILD)
	@if ( $(call flat_timing,$(CHECK_BUILD)/test_flat_timing,case_top,tests/cases/flat_timing_top.v,\
		tests/cases/flat_timing_top.spef,case_block,tests/cases/flat_timing_block.v,tests/cases/flat_timing_block.spef,\
		tests/cases/flat_timing_short_period.sdc) ) \
		>$(CHECK_BUILD)/test_flat_timing.log 2>&1; then \
		cat $(CHECK_BUILD)/test_flat_timing.log; echo "the flat timing check passed a negative slack"; exit 1; fi
	@grep '^FAIL flat timing func slow: setup -' $(CHECK_BUILD)/test_flat_timing.log
	@echo "the flat timing check fails as it must on tests/cases/flat_timing_top.v"

# CLOCK OFFSET
# The chip may place the pins of clk and axi_clk up to CLOCK_OFFSET_MIN apart either way, so the paths
# between the two clocks must stand that much each way in functional mode at both corners. The worst slacks
# of those paths in flat timing with the pins aligned give the largest offset each way, rounded down to a
# whole ps, and neither may be under the minimum. Flat timing with axi_clk moved by each derived offset, and
# by exactly the minimum each way, must then pass on every path. Those four runs go side by side, each into a
# file of its own, and their lines are printed in order once all have ended.
CLOCK_OFFSET_MIN ?= 30 # ps each way
CLOCK_OFFSET_PAST ?= 0 # ps added to both derived offsets, to see the check fail

# $(call clock_offset,FOLDER,TOP,TOP_NETLIST,TOP_SPEF,BLOCK,BLOCK_NETLIST,BLOCK_SPEF,SDC,PAST,MINIMUM)
define clock_offset
	rm -rf $(1) && \
	mkdir -p $(1) && \
	{ ( $(call flat_timing,$(1)/aligned,$(2),$(3),$(4),$(5),$(6),$(7),$(8),func) ) \
		|| { echo "CLOCK OFFSET FAIL: flat timing fails with the pins aligned"; exit 1; }; } && \
	status=0 && \
	{ tclsh scripts/clock_offset.tcl $(1)/offsets $(strip $(10)) $(strip $(9)) \
		$(foreach corner,$(FLAT_CORNERS),$(1)/aligned/func_$(corner).figures) || status=1; } && \
	{ test -s $(1)/offsets || { echo "CLOCK OFFSET FAIL: no offsets from flat timing with the pins aligned"; exit 1; }; } && \
	read -r after before <$(1)/offsets && \
	{ { ( $(call flat_timing,$(1)/after,$(2),$(3),$(4),$(5),$(6),$(7),$(8),func,axi_clk +$$after) ) \
			>$(1)/after.txt 2>&1 || touch $(1)/after.failed; } & \
		{ ( $(call flat_timing,$(1)/before,$(2),$(3),$(4),$(5),$(6),$(7),$(8),func,axi_clk -$$before) ) \
			>$(1)/before.txt 2>&1 || touch $(1)/before.failed; } & \
		{ ( $(call flat_timing,$(1)/after_minimum,$(2),$(3),$(4),$(5),$(6),$(7),$(8),func,axi_clk +$(strip $(10))) ) \
			>$(1)/after_minimum.txt 2>&1 || touch $(1)/after_minimum.failed; } & \
		{ ( $(call flat_timing,$(1)/before_minimum,$(2),$(3),$(4),$(5),$(6),$(7),$(8),func,axi_clk -$(strip $(10))) ) \
			>$(1)/before_minimum.txt 2>&1 || touch $(1)/before_minimum.failed; } & \
		wait; } && \
	for run in after before after_minimum before_minimum; do \
		cat $(1)/$$run.txt; \
		if [ -e $(1)/$$run.failed ]; then status=1; fi; \
	done && \
	verdict=$$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) && \
	echo "CLOCK OFFSET $$verdict: flat timing with axi_clk $$after ps after clk and $$before ps before it," \
		"and with the minimum of $(strip $(10)) ps each way" && \
	test $$status -eq 0
endef

check-clock-offset:
	@$(call flat_runs,clock offset)
	@$(call clock_offset,$(CHECK_BUILD)/clock_offset,home_agent,$(FLAT_TOP_RUN)/layout/final.v,\
		$(FLAT_TOP_RUN)/parasitics/CORNER.spef,filter_bank,$(FLAT_BANK_RUN)/layout/final.v,\
		$(FLAT_BANK_RUN)/parasitics/CORNER.spef,constraints/home_agent.sdc,$(CLOCK_OFFSET_PAST),$(CLOCK_OFFSET_MIN))

# The check must fail on an axi_clk block between two clk blocks once both offsets are 1 ps past the
# derived ones, while the minimum passes. It must fail again when hold uncertainty from axi_clk to clk leaves
# 23 ps before clk, under the minimum, with the minimum's own flat timing failing that way.
test-check-clock-offset:
	@mkdir -p $(CHECK_BUILD)
	@if ( $(call clock_offset,$(CHECK_BUILD)/test_clock_offset,clock_offset_top,tests/cases/clock_offset_top.v,\
		tests/cases/clock_offset_top.spef,case_block,tests/cases/flat_timing_block.v,\
		tests/cases/clock_offset_block.spef,tests/cases/clock_offset.sdc,1,30) ) \
		>$(CHECK_BUILD)/test_clock_offset.log 2>&1; then \
		cat $(CHECK_BUILD)/test_clock_offset.log; echo "the clock offset check passed an offset past the slack"; exit 1; fi
	@grep -E '^FAIL flat timing func [a-z]+, axi_clk \+[0-9]+ ps: .*hold -' $(CHECK_BUILD)/test_clock_offset.log
	@grep -E '^FAIL flat timing func [a-z]+, axi_clk -[0-9]+ ps: .*hold -' $(CHECK_BUILD)/test_clock_offset.log
	@test $$(grep -cE '^pass flat timing func [a-z]+, axi_clk [-+]30 ps:' \
		$(CHECK_BUILD)/test_clock_offset.log) -eq 4 || { echo "the clock offset check failed the minimum on a case that stands it"; exit 1; }
	@grep '^CLOCK OFFSET FAIL' $(CHECK_BUILD)/test_clock_offset.log
	@if ( $(call clock_offset,$(CHECK_BUILD)/test_clock_offset_minimum,clock_offset_top,tests/cases/clock_offset_top.v,\
		tests/cases/clock_offset_top.spef,case_block,tests/cases/flat_timing_block.v,\
		tests/cases/clock_offset_block.spef,tests/cases/clock_offset_short_hold.sdc,0,30) ) \
		>$(CHECK_BUILD)/test_clock_offset_minimum.log 2>&1; then \
		cat $(CHECK_BUILD)/test_clock_offset_minimum.log; echo "the clock offset check passed an offset under the minimum"; \
		exit 1; fi
	@grep '^largest offset of axi_clk after clk: ' $(CHECK_BUILD)/test_clock_offset_minimum.log
	@grep -E '^FAIL offset of axi_clk before clk: [0-9]+ ps, under the minimum of 30 ps, limited by hold' \
		$(CHECK_BUILD)/test_clock_offset_minimum.log
	@grep -E '^FAIL flat timing func fast, axi_clk -30 ps: .*hold -' $(CHECK_BUILD)/test_clock_offset_minimum.log
	@grep '^CLOCK OFFSET FAIL' $(CHECK_BUILD)/test_clock_offset_minimum.log
	@echo "the clock offset check fails as it must on tests/cases/clock_offset_top.v, past the slack and under the minimum"

# TARGETS
# Per level, on the routed layout: SLVT share and no 256x128; the bank's utilization; the top's channels,
# keep-out and clock arrivals (from flat timing at the slow corner). Every netlist and layout of both levels
# must be free of the withdrawn 256x128.
# $(call targets,BLOCK,LAYOUT,SETTINGS)
targets = $(call require,targets $(1),$(2)) && \
	env CHECK_BLOCK=$(1) CHECK_LAYOUT=$(2) CHECK_CLOCKS=$(CHECK_BUILD)/flat_timing/func_slow.figures \
	FLOW_PLATFORM=$(FLOW_PLATFORM) $(3) $(call check_layout,scripts/check_targets.tcl)

check-targets:
	$(call each_level,targets)

targets-filter_bank: | $(FLOW_BUILD)/platform.done
	@$(call targets,filter_bank,$(FLOW_BUILD)/filter_bank/final.odb)
	@scripts/check_no_256x128.sh $(foreach file,synth.v final.v final.def final.gds,$(FLOW_BUILD)/filter_bank/$(file))

targets-home_agent: | $(FLOW_BUILD)/platform.done
	@$(call targets,home_agent,$(CHECK_TOP_LAYOUT)/final.odb)
	@scripts/check_no_256x128.sh $(CHECK_TOP_SYNTH) $(foreach file,final.v final.def final.gds,$(CHECK_TOP_LAYOUT)/$(file))

# The check must fail on a top whose second bank stands 28 um from the first, with an SLVT buffer in the
# keep-out.
test-check-targets: | $(FLOW_BUILD)/platform.done
	@test -r $(BANK_PLACED_VIEWS)/filter_bank.lef || { echo "test-check-targets: no bank abstract to place"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	@if $(call targets,home_agent,tests/cases/targets_wide_channel.def,$(TOP_SETTINGS)) \
		>$(CHECK_BUILD)/test_targets.log 2>&1; then \
		cat $(CHECK_BUILD)/test_targets.log; echo "the targets check passed a wide channel"; exit 1; fi
	@grep '^FAIL channels: .* um between u_bank0 and u_bank1' $(CHECK_BUILD)/test_targets.log
	@grep '^FAIL keep-out: .*instance u_keepout_buffer' $(CHECK_BUILD)/test_targets.log
	@echo "the targets check fails as it must on tests/cases/targets_wide_channel.def"

# GATE-LEVEL REGISTERS
# The bench's register test, the ID included, on the top's final netlist and the bank's, from a random start
REGISTERS_BUILD := $(CHECK_BUILD)/gatesim_registers
REGISTERS_TEST_BUILD := $(CHECK_BUILD)/test_gatesim_registers
REGISTERS_TIMEOUT_S := 900
REGISTERS_PACKAGES = $(patsubst rtl/%,$(CHECK_RTL)/%,$(BENCH_PACKAGES))
REGISTERS_SOURCES = $(patsubst tb/%,$(CHECK_BENCH)/%,$(BENCH_SOURCES))
REGISTERS_TEST_BITS ?= 1 2
REGISTERS_TEST_MESSAGE ?= ID reads 53484102, expected 53484104

# $(call gatesim_registers,FOLDER,BANK_NETLIST,TOP_NETLIST)
define gatesim_registers
	$(call require,gate-level registers,$(2) $(3)) && \
	rm -rf $(1) && \
	mkdir -p $(1) && \
	{ echo -I$(CHECK_BENCH); printf '%s\n' $(REGISTERS_PACKAGES) $(CHECK_MODELS) $(2) $(3) $(REGISTERS_SOURCES); } >$(1)/files.f && \
	status=0 && \
	{ timeout $(REGISTERS_TIMEOUT_S) $(call check_gatesim,home_agent_tb,$(1)/files.f,home_agent,random:1,1) \
		+test=registers +period_ns=$(BENCH_PERIOD_NS) >$(1)/run.log 2>$(1)/run.messages || status=$$?; } && \
	last=$$(tail -n 1 $(1)/run.log) && \
	grep -E 'BENCH|ID' $(1)/run.log | tail -n 5 && \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
		echo "GATESIM REGISTERS FAIL: exit $$status, last line: $${last:-none} (see $(1)/run.log)"; exit 1; fi && \
	echo "GATESIM REGISTERS PASS"
endef

.PHONY: check-gatesim-registers test-check-gatesim-registers

check-gatesim-registers: $(CHECK_MODELS)
	@$(call gatesim_registers,$(REGISTERS_BUILD),$(FLOW_BUILD)/filter_bank/final.v,$(CHECK_TOP_LAYOUT)/final.v)

# The check must fail on a copy of the top's final netlist whose read data flops of two bits trade their data
# inputs, so that the ID reads another value. Bits 1 and 2 turn 0x53484104 into 0x53484102; bits 0 and 1 would
# leave it as it is.
test-check-gatesim-registers: $(CHECK_MODELS)
	@$(call require,test-check-gatesim-registers,$(CHECK_TOP_LAYOUT)/final.v)
	@mkdir -p $(REGISTERS_TEST_BUILD)
	@awk 'FNR == 1 { pass++ } \
		/^ [A-Za-z]/ { bit = "" } \
		index($$0, "\\u_axi_slave.s_axi_rdata[$(firstword $(REGISTERS_TEST_BITS))]$$") { bit = 0 } \
		index($$0, "\\u_axi_slave.s_axi_rdata[$(lastword $(REGISTERS_TEST_BITS))]$$") { bit = 1 } \
		bit != "" && match($$0, /\.D\([^)]*\)/) { \
			if (pass == 1) net[bit] = substr($$0, RSTART, RLENGTH); \
			else sub(/\.D\([^)]*\)/, net[1 - bit]) } \
		pass == 2 { print }' $(CHECK_TOP_LAYOUT)/final.v $(CHECK_TOP_LAYOUT)/final.v \
		>$(REGISTERS_TEST_BUILD)/home_agent.v
	@{ diff $(CHECK_TOP_LAYOUT)/final.v $(REGISTERS_TEST_BUILD)/home_agent.v || true; } \
		>$(REGISTERS_TEST_BUILD)/edit.diff && cat $(REGISTERS_TEST_BUILD)/edit.diff
	@if [ $$(grep -c '^>' $(REGISTERS_TEST_BUILD)/edit.diff) -ne 2 ]; then \
		echo "test-check-gatesim-registers: the edit is not two lines"; exit 1; fi
	@if ( $(call gatesim_registers,$(REGISTERS_TEST_BUILD)/run,$(FLOW_BUILD)/filter_bank/final.v,\
		$(REGISTERS_TEST_BUILD)/home_agent.v) ) >$(REGISTERS_TEST_BUILD)/check.log 2>&1; then \
		cat $(REGISTERS_TEST_BUILD)/check.log; echo "the gate-level register check passed a netlist that reads the old ID"; exit 1; fi
	@cat $(REGISTERS_TEST_BUILD)/check.log
	@grep -q '$(REGISTERS_TEST_MESSAGE)' $(REGISTERS_TEST_BUILD)/run/run.log
	@echo "the gate-level register check fails as it must on a netlist whose read data bits $(firstword $(REGISTERS_TEST_BITS)) and $(lastword $(REGISTERS_TEST_BITS)) are swapped"

# MASK LIST
# The GDS layers whose shapes differ between two layouts of the top, from a XOR of each layer, which a
# metal-only ECO's fab order names. By default the top is compared with the ECO stage's test on it, which shows
# the masks that a metal-only ECO on this release touches.
MASK_LIST := python3 scripts/mask_list.py
MASK_LIST_OLD ?= $(FLOW_BUILD)/home_agent/final.gds
MASK_LIST_NEW ?= $(ECO_TEST_BUILD)/final.gds
MASK_LIST_OUTPUT ?= $(CHECK_BUILD)/mask_list.rst
MASK_LIST_MAP = $(FLOW_PLATFORM)/KLayout/asap7.lyt
MASK_LIST_TEST = $(CHECK_BUILD)/test_mask_list

# The GDS merge writes the DEF's placement blockages, which the layer map names without a number, to 31/0.
MASK_LIST_LAYERS := --layer PLACEMENT_BLK=31/0

.PHONY: mask-list test-mask-list

mask-list: | $(FLOW_BUILD)/platform.done
	@$(call require,mask list,$(MASK_LIST_OLD) $(MASK_LIST_NEW))
	@mkdir -p $(dir $(MASK_LIST_OUTPUT))
	$(MASK_LIST) --old $(MASK_LIST_OLD) --new $(MASK_LIST_NEW) --top home_agent --layer_map $(MASK_LIST_MAP) \
		$(MASK_LIST_LAYERS) --output $(MASK_LIST_OUTPUT)

# $(call mask_list_case,CASE,EXPECTED,OPTIONS): EXPECTED is the summary's list of layers, or "fails"
define mask_list_case
	log=$(MASK_LIST_TEST)/$(1).log; \
	if $(MASK_LIST) $(3) --output $(MASK_LIST_TEST)/$(1).tsv >$$log 2>&1; then \
		outcome=$$(sed -n 's/^mask list: \(.*\) ([0-9]* of [0-9]* layers differ)$$/\1/p' $$log); \
	else outcome=fails; fi; \
	if [ "$$outcome" = "$(2)" ]; then echo "pass $(1): $$outcome ($$(head -n 1 $$log))"; \
	else echo "FAIL $(1): $$outcome where $(2) was expected"; cat $$log; status=1; fi
endef

# Two copies of one layout must give no layer, a wire made longer in the top or moved in the block below it
# must give M2 alone, and a GDS cut short, a layer that the map doesn't name, a missing top cell and a
# missing layer map must each fail.
test-mask-list: | $(FLOW_BUILD)/platform.done
	@rm -rf $(MASK_LIST_TEST)
	@python3 tests/cases/mask_list_layouts.py $(MASK_LIST_TEST)
	@cases=$(MASK_LIST_TEST); \
	map="--layer_map $(MASK_LIST_MAP)"; \
	status=0; \
	$(call mask_list_case,identical,none,--old $$cases/base.gds --new $$cases/same.gds $$map); \
	$(call mask_list_case,top_wire_longer,M2,--old $$cases/base.gds --new $$cases/top_wire_longer.gds $$map); \
	$(call mask_list_case,block_wire_moved,M2,--old $$cases/base.gds --new $$cases/block_wire_moved.gds $$map); \
	$(call mask_list_case,truncated,fails,--old $$cases/base.gds --new $$cases/truncated.gds $$map); \
	$(call mask_list_case,unnamed_layer,fails,--old $$cases/base.gds --new $$cases/unnamed_layer.gds $$map); \
	$(call mask_list_case,missing_top,fails,--old $$cases/base.gds --new $$cases/same.gds --top home_agent $$map); \
	$(call mask_list_case,missing_map,fails,--old $$cases/base.gds --new $$cases/same.gds \
		--layer_map $$cases/missing.lyt); \
	test $$status -eq 0

# TIMING CLASSES
# Setup at SS and TT of a pair of sign-off runs, endpoint by endpoint, timed with this tree's constraints and
# counted by class: inside the bank, the bank's ports and SRAM paths; at the top, the banks' outputs into the top,
# the top into the banks, the top's own logic, its SRAM paths and its ports. Each run's Liberty list is the one its
# timing step read. Release 1.5's run record times release 1.3's runs this way at the 1.0 GHz grade.
CLASSES_BANK_RUN ?= build/signoff/filter_bank
CLASSES_TOP_RUN ?= build/signoff/home_agent
CLASSES_BUILD ?= $(CHECK_BUILD)/timing_classes

.PHONY: timing-classes

timing-classes:
	@rm -rf $(CLASSES_BUILD) && mkdir -p $(CLASSES_BUILD)
	@for level in "filter_bank $(CLASSES_BANK_RUN)" "home_agent $(CLASSES_TOP_RUN)"; do \
		set -- $$level; \
		for corner in SS TT; do \
			script=$$2/timing/func/$$corner/sta.tcl; \
			test -s $$script || { echo "FAIL timing classes: $$script is missing"; exit 1; }; \
			libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$script | tr -d '"'); \
			test -n "$$libs" || { echo "FAIL timing classes: no Liberty list in $$script"; exit 1; }; \
			out=$(CLASSES_BUILD)/$${1}_$$corner; \
			env CLASSES_LEVEL=$$1 CLASSES_RUN=$$2 CLASSES_SDC=constraints/$$1.sdc CLASSES_CORNER=$$corner \
				CLASSES_LIBS="$$libs" CLASSES_OUTPUT=$$out.tsv sta -no_splash -exit scripts/timing_classes.tcl \
				>$$out.log 2>&1 || { tail -n 20 $$out.log; exit 1; }; \
			grep '^timing classes: ' $$out.log >&2; \
			python3 scripts/timing_classes.py --level $$1 --corner $$corner $$out.tsv; \
		done; \
	done | tee $(CLASSES_BUILD)/classes.txt

# TESTBENCH
BENCH_DIR := $(BUILD)/tb
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 1.111
BENCH_BIN := $(BENCH_DIR)/obj/Vhome_agent_tb

# Each entry is one run; commas separate its plusargs
BENCH_RUNS := test=workload test=latency test=burst test=review test=review_flow test=review_flow,verilator+seed+35 \
              test=core_reset test=axi test=random,seed=1 test=random,seed=2 test=eviction test=model \
              test=review2_upgrade test=review2_own_pair test=review2_install_race test=review2_waiter_move \
              test=review2_core_reset test=review2_clear_reset test=review_flow,seed=319 test=ack_entry \
              test=install_rotation test=eviction_after_install test=moved_waiter test=moved_waiter_random \
              test=moved_waiter_high test=oldest_third test=tag_merge \
              test=grant_ack_replay test=bank_write_rate

BENCH_PACKAGES := rtl/soapstone_pkg.sv $(filter-out rtl/soapstone_pkg.sv,$(wildcard rtl/*_pkg.sv))
BENCH_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(wildcard rtl/*.sv))
BENCH_SOURCES := tb/ha_bench_if.sv tb/ha_tb_pkg.sv tb/home_agent_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.sv tb/*.svh)
BENCH_RAMS := $(BENCH_DIR)/fakeram_256x64.v $(BENCH_DIR)/fakeram_32x46.v

# Kit cells that the RTL instantiates. Sign-off supplies its own models, so these stay out of its file list.
BENCH_CELLS := $(wildcard tb/cells/*.v)

.PHONY: bench bench-build bench-run

# The kit's models OR each write into the old word; the run-time copies store the word as sign-off does
$(BENCH_DIR)/fakeram_%.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_%.v
	mkdir -p $(BENCH_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_INCLUDES) $(BENCH_RAMS) $(BENCH_CELLS) tb/bench.mk
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module home_agent_tb \
	  -Itb -Mdir $(BENCH_DIR)/obj -j $(BENCH_THREADS) -CFLAGS -O1 \
	  $(BENCH_RTL) $(BENCH_RAMS) $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# make bench-run RUN=test=random,seed=1
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) $(addprefix +,$(subst $(comma), ,$(RUN))) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/$(RUN).log 2>&1 || true
	grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $(BENCH_DIR)/$(RUN).log; exit 1; }

bench: $(BENCH_BIN)
	status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-22s %6.2f s  %s\n' "$$run" "$$seconds" "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

comma := ,

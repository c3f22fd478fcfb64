# OWN CHECKS
# The project's own checks run their simulations and layout scripts through these.

# $(call check_simulate,BENCH,FILES): four states from X, with the kit's cell models and no timing. The
# simulator exits 1 on $error.
check_simulate = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1) $(2)

# $(call check_layout,SCRIPT): a layout script that reads an .odb database
check_layout = laypnr -no_splash -threads $(CHECK_THREADS) -exit $(1)

# $(call check_timing,SCRIPT): OpenSTA, for timing across the hierarchy
check_timing = sta -no_splash -threads $(CHECK_THREADS) -exit $(1)

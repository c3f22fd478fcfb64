set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF). Macro views go last: the SRAMs' and, at the top, the bank's.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their source names and polarity, and none is merged or dropped as constant, so that the
# sign-off comparison with the RTL pairs them by name and the scan swap finds every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)

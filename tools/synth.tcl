# Synthesis of one level with gatesyn, driven by tools.mk through the environment

set_thread_count $env(NUM_CORES)

# libraries
# The first Liberty file sets the units, so the macros' views come last.
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# sources
# Partitions that are hardened on their own stay black boxes here.
set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $env(DESIGN_NAME) {*}$rtl_options {*}$env(SYNTH_RTL)

# registers
# Sign-off pairs registers with the RTL by name, so none may be merged, inverted or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

synthesize

# results
set reports $env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $env(SYNTH_NETLIST)

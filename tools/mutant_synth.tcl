# Synthesis of one unit of a mutant copy of the RTL, for its equivalence check

set top $::env(MUTANT_UNIT)
set out $::env(MUTANT_OUT)
set_thread_count $::env(MUTANT_THREADS)

foreach lib $::env(MUTANT_LIBS) {
  read_liberty $lib
}

# Cells and registers as in the level's own synthesis
set_dont_use -quiet {
  *x1p*_ASAP7* *xp*_ASAP7* SDF*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A memory model compiled in place of its box is built from flops
set_memory_limit 16384

read_rtl -top $top {*}$::env(MUTANT_FILES)
link_design
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AO21x1_ASAP7_75t_L}]

file delete -force $out/stages
synthesize -effort medium -stages $out/stages

report_cell_usage > $out/stat.txt
write_netlist $out/net.v

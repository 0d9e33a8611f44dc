# Synthesis of one level, driven by the SYNTH_* variables from tools.mk

source $env(PLATFORM_DIR)/platform.tcl
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# libraries
# RVT goes first: it sets the units and gives the flip-flops and clock buffers. Mapping is at SS.
# The macros' Liberty comes last because it is in ns and pF.
read_liberty $LIB_SS
read_liberty $MACRO_LIBS
foreach view [split $env(SYNTH_VIEWS)] {
    read_liberty $view
}
read_lef -tech $TECH_LEF
read_lef -library [concat $SC_LEFS $MACRO_LEFS]

# Every flop must have a scan twin, so DFFHQx4 (no SDFH twin) and the other flops are barred.
set_dont_use $DONT_USE_CELLS
set_reset_inputs {rst_n ring_rst_n}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
read_rtl -top $top -unit_per_file -ignore_assertions {*}[split $env(SYNTH_FILES)]
foreach box [split $env(SYNTH_BLACKBOXES)] {
    read_rtl -blackbox $box
}
foreach parameter [split $env(SYNTH_PARAMETERS)] {
    read_rtl -parameter $parameter
}

# registers
# Registers stay one to one with the RTL and keep their polarity, so that the equivalence check and the
# sign-off structure check can pair them. The flow swaps each DFFHQN for its SDFH twin afterwards.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The wrapped clock gates are instantiated by hand and must survive even where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/synth_stages
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/synth_registers.tsv

# reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
report_checks -path_count 3 >> $out/synth_paths.txt
report_cell_usage > $out/synth_stat.txt
report_self_check > $out/synth_self_check.txt

# cell counts, in total and by first-level instance
set total 0
set flops 0
set gated 0
set macros 0
set area 0.0
array set by_instance {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    incr total
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    } elseif {[regexp {^ICG} $master]} {
        incr gated
    } elseif {[get_property $cell is_macro] || $cell_area eq ""} {
        incr macros
    }
    set group [expr {[regexp {^([^./]+)[./]} $name -> head] ? $head : "(top)"}]
    if {![info exists by_instance($group)]} {
        set by_instance($group) {0 0}
    }
    lassign $by_instance($group) cells registers
    set by_instance($group) [list [incr cells] [expr {$registers + [regexp {^(DFF|SDF)} $master]}]]
}
set report [open $out/synth_counts.txt w]
puts $report "level $top"
puts $report [format "%-28s %8d" "cells" $total]
puts $report [format "%-28s %8d" "flip-flops" $flops]
puts $report [format "%-28s %8d" "clock gates" $gated]
puts $report [format "%-28s %8d" "macros" $macros]
puts $report [format "%-28s %8.1f um2" "area" $area]
puts $report ""
puts $report [format "%-28s %8s %8s" "instance" "cells" "flops"]
foreach group [lsort [array names by_instance]] {
    lassign $by_instance($group) cells registers
    puts $report [format "%-28s %8d %8d" $group $cells $registers]
}
close $report

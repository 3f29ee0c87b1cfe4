# -----------------------------------------------------------------------------
# flat_timing.tcl: flat timing of the top with its partitions
# -----------------------------------------------------------------------------

# Settings from the environment: MODE (func or shift), CORNER (slow or fast),
# TOP_NETLIST, TOP_SPEF, MODULE_NETLIST, MODULE_SPEF and REPORT, the file
# that receives the figures.

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(MODE)
set corner   $::env(CORNER)
set inputs [dict create \
  top_netlist    $::env(TOP_NETLIST) \
  top_spef       $::env(TOP_SPEF) \
  module_netlist $::env(MODULE_NETLIST) \
  module_spef    $::env(MODULE_SPEF) \
  constraints    [file join [file dirname [info script]] .. constraints d2d_adapter_$mode.sdc]]
dict for { name file } $inputs {
  if { ![file readable $file] } {
    error "flat timing: $name $file is missing"
  }
}

set out [open $::env(REPORT) w]
puts $out "Flat timing of d2d_adapter, mode $mode, corner $corner"
dict for { name file } $inputs {
  puts $out [format "input %-15s %s  %s" $name [file normalize $file] [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S]]
}

# =============================================================================
# Design and parasitics
# =============================================================================

set corner_tag [dict get { slow SS fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}

# The retry SRAMs have a typical view only, which serves both corners
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog [dict get $inputs module_netlist]
read_verilog [dict get $inputs top_netlist]
link_design d2d_adapter

set instances [lsort [lmap cell [get_cells -filter "ref_name == d2d_module" *] { get_full_name $cell }]]
if { [llength $instances] != 4 } {
  error "flat timing: [llength $instances] instances of d2d_module, not 4"
}

read_spef [dict get $inputs top_spef]
foreach instance $instances {
  read_spef -path $instance [dict get $inputs module_spef]
}

# =============================================================================
# Constraints
# =============================================================================

proc scope_of { name } {
  foreach instance $::instances {
    if { [string first $instance/ $name] == 0 } {
      return $instance
    }
  }
  return top
}

# Port budgets count from the mean clock arrival at the top's own registers,
# as at the top's sign-off, where each partition is a block. The helper that
# the constraints source finds the registers through all_registers in its own
# namespace, so a command of that name there keeps the top's alone. The
# reference pin of each clock is noted as the constraints set it.
namespace eval ::clock_arrival {}
proc ::clock_arrival::all_registers { args } {
  lmap object [::all_registers {*}$args] {
    if { [scope_of [get_full_name $object]] ne "top" } continue
    set object
  }
}

set references {}
proc note_reference { command operation } {
  set at [lsearch -exact $command -reference_pin]
  set clock_at [lsearch -exact $command -clock]
  if { $at >= 0 && $clock_at >= 0 } {
    dict set ::references [lindex $command $clock_at+1] [get_full_name [lindex $command $at+1]]
  }
}
trace add execution set_input_delay enter note_reference
trace add execution set_output_delay enter note_reference

set ::clock_tree_built 1
read_sdc [dict get $inputs constraints]

trace remove execution set_input_delay enter note_reference
trace remove execution set_output_delay enter note_reference

# Partition clocks. The top's constraints see each partition as a block, so
# the partition's own half-rate clock is defined here on every copy, as its
# own constraints define it, under a name of its own.
if { $mode eq "func" } {
  foreach instance $instances {
    create_generated_clock -name mod_half_$instance -source [get_ports clk_link] -master_clock clk_link \
      -divide_by 2 [get_pins $instance/u_half_mux/u_mux/Y]
    set_clock_uncertainty -setup 53 [get_clocks mod_half_$instance]
    set_clock_uncertainty -hold   8 [get_clocks mod_half_$instance]
  }
} else {
  # The partition's shift constraints hold its clock gate open
  foreach instance $instances {
    set_case_analysis 1 [get_pins $instance/u_link_gate/u_icg/ENA]
  }
}
set_propagated_clock [all_clocks]

# Drivers without parasitics. Unloaded outputs and tie cells are expected
# here, a clock net is not.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
  error "flat timing: report_parasitic_annotation gave no count"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_drivers {}
foreach line [split $text \n] {
  if { [regexp {^ (\S+)$} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin ne "" && [get_property $pin is_clock] } {
      lappend clock_drivers $name
    } elseif { $pin eq "" && $name in $clock_ports } {
      lappend clock_drivers $name
    }
  }
}

# Clock nets at the registers whose parasitics hold no wire. An estimate can
# write them so, and their delay would then be taken as zero.
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach name [dict keys $leaf_nets] {
  with_output_to_variable text { report_net $name }
  if { ![regexp {Wire capacitance: ([-0-9.e]+)} $text -> wire] } {
    error "flat timing: report_net $name gave no wire capacitance"
  }
  if { $wire <= 0.0 } {
    lappend clock_drivers $name
  }
}
puts $out "parasitics missing on $unannotated drivers, and on [llength $clock_drivers] clock nets of [dict size $leaf_nets] at the registers"

# =============================================================================
# Figures
# =============================================================================

# One line a figure: kind, clock or crossing, scope, value in ps (or none),
# the count it was taken over, and where it was found
proc figure { kind name scope value count where } {
  if { $value eq "none" } {
    puts $::out [format "figure %-13s %-18s %-10s %9s %6d %s" $kind $name $scope none $count $where]
  } else {
    puts $::out [format "figure %-13s %-18s %-10s %9.1f %6d %s" $kind $name $scope $value $count $where]
  }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Worst slack of every endpoint, by capture clock, by level, and from or to
# the registers of each partition
proc worst_slack { check delay } {
  set worst {}
  set count {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set clock [get_property $end endpoint_clock]
    set clock [expr { $clock eq "" ? "unclocked" : [get_name $clock] }]
    set slack [get_property $end slack]
    foreach key [list design clock:$clock level:[scope_of $endpoint]] {
      dict incr count $key
      if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $slack $endpoint]
      }
    }
  }
  if { ![dict size $worst] } {
    figure ${check}_slack all design none 0 "no timed endpoint"
    return
  }
  dict for { key value } $worst {
    lassign [split $key :] kind name
    switch $kind {
      design { figure ${check}_slack all design [lindex $value 0] [dict get $count $key] [lindex $value 1] }
      clock  { figure ${check}_slack $name design [lindex $value 0] [dict get $count $key] [lindex $value 1] }
      level  { figure ${check}_slack all $name [lindex $value 0] [dict get $count $key] [lindex $value 1] }
    }
  }

  # Paths that leave a partition end in the top, so each copy also gets the
  # worst path from its own registers
  set starts [all_registers -cells]
  foreach instance $::instances {
    set own [lmap cell $starts { if { [scope_of [get_full_name $cell]] ne $instance } continue; set cell }]
    set worst_from {}
    foreach end [find_timing_paths -from $own -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if { $worst_from eq "" || $slack < [lindex $worst_from 0] } {
        set worst_from [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }
    if { $worst_from eq "" } {
      figure ${check}_slack from $instance none 0 "no timed path"
    } else {
      figure ${check}_slack from $instance [lindex $worst_from 0] 1 [lindex $worst_from 1]
    }
  }
}

puts $out "\nbegin figures"
figure unannotated clock_nets design [llength $clock_drivers] [llength $clock_drivers] [join [lrange $clock_drivers 0 4]]
worst_slack setup max
worst_slack hold min

# -----------------------------------------------------------------------------
# Clock arrival at the registers
# -----------------------------------------------------------------------------

# Divider flops are clocked ahead of the tree that they start, and clock gates
# and macros are no sinks of a tree, so all are left out of the skew and the
# insertion. The SRAMs' clock pins are timed by the slack above.
set clock_roots {u_clocks/u_link_mux/u_mux/Y u_clocks/u_flit_mux/u_mux/Y u_clocks/u_mgmt_mux/u_mux/Y}
foreach instance $instances {
  lappend clock_roots $instance/u_link_mux/u_mux/Y $instance/u_half_mux/u_mux/Y
}
set dividers {}
set middle {}
foreach root $clock_roots {
  foreach pin [get_fanin -to [get_pins $root] -startpoints_only -trace_arcs all] {
    if { [get_property $pin is_register_clock] } {
      dict set dividers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
puts $out "dividers [lsort [dict keys $dividers]]"

# {pin {early late}} of the rising-edge register clock pins of a clock
proc sink_latencies { clock } {
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if { [get_property $master is_macro] || [get_property $master is_memory] } continue
    if { [dict exists $::dividers [get_full_name $cell]] } continue
    if { 1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { get_property $output is_clock }] } continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      error "flat timing: no clock arrival of $clock at [get_full_name $pin]"
    }
    dict set found [get_full_name $pin] [list [expr { $early - $rise }] [expr { $late - $rise }]]
    dict set ::middle [get_full_name $cell] [expr { ($early + $late) / 2 - $rise }]
  }
  return $found
}

# Skew is the spread of the latency midway between early and late, so the
# derates cancel; insertion is the latest late latency, derates included
proc arrival_figures { clock name scope latencies } {
  if { ![dict size $latencies] } {
    figure skew $name $scope none 0 "no register"
    figure insertion $name $scope none 0 "no register"
    return
  }
  set low {}
  set high {}
  set latest {}
  dict for { pin values } $latencies {
    lassign $values early late
    set middle [expr { ($early + $late) / 2 }]
    if { $low eq "" || $middle < [lindex $low 0] } { set low [list $middle $pin] }
    if { $high eq "" || $middle > [lindex $high 0] } { set high [list $middle $pin] }
    if { $latest eq "" || $late > [lindex $latest 0] } { set latest [list $late $pin] }
  }
  set count [dict size $latencies]
  figure skew $name $scope [expr { [lindex $high 0] - [lindex $low 0] }] $count \
    "[format %.1f [lindex $low 0]] at [lindex $low 1] to [format %.1f [lindex $high 0]] at [lindex $high 1]"
  figure insertion $name $scope [lindex $latest 0] $count \
    "[lindex $latest 1], [format %.1f [lindex $high 0]] without derates"
}

proc split_by_scope { latencies } {
  set parts {}
  dict for { pin values } $latencies {
    dict set parts [scope_of $pin] $pin $values
  }
  return $parts
}

set clock_latencies {}
if { $mode eq "func" } {
  foreach clock {clk_link clk_flit clk_mgmt} {
    set latencies [sink_latencies $clock]
    dict set clock_latencies $clock $latencies
    set parts [split_by_scope $latencies]
    if { $clock eq "clk_link" } {
      arrival_figures $clock $clock design $latencies
      foreach scope [concat top $instances] {
        arrival_figures $clock $clock $scope [expr { [dict exists $parts $scope] ? [dict get $parts $scope] : {} }]
      }
    } else {
      arrival_figures $clock $clock top [expr { [dict exists $parts top] ? [dict get $parts top] : {} }]
    }
  }
  foreach instance $instances {
    arrival_figures mod_half_$instance mod_half $instance [sink_latencies mod_half_$instance]
  }
} else {
  # In shift mode scan_clk runs through every tree, and lockup latches join
  # the trees within a chain, so each tree is measured on its own
  set latencies [sink_latencies scan_clk]
  dict set clock_latencies scan_clk $latencies
  foreach root $clock_roots {
    set tree {}
    foreach pin [get_fanout -from [get_pins $root] -endpoints_only] {
      set name [get_full_name $pin]
      if { [dict exists $latencies $name] } {
        dict set tree $name [dict get $latencies $name]
      }
    }
    set scope [scope_of $root]
    set tree_name [dict get {u_link_mux link u_half_mux half u_flit_mux flit u_mgmt_mux mgmt} [lindex [split $root /] end-2]]
    set name scan_clk/$tree_name
    arrival_figures scan_clk $name $scope $tree
  }
}

# -----------------------------------------------------------------------------
# Reference of the port budgets
# -----------------------------------------------------------------------------

# The sign-off helper takes the register nearest the mean, so the reference
# must be a register of the top and lie within the top's own spread of
# latency. The figure is its distance outside that spread, with the mean of
# every register of the clock given beside it.
proc reference_figure { clock pin latencies } {
  set top {}
  set every {}
  dict for { sink values } $latencies {
    set middle [expr { ([lindex $values 0] + [lindex $values 1]) / 2 }]
    lappend every $middle
    if { [scope_of $sink] eq "top" } {
      lappend top $middle
    }
  }
  if { ![llength $top] } {
    figure port_reference $clock top none 0 "no register of the top"
    return
  }
  if { [scope_of $pin] ne "top" } {
    figure port_reference $clock top none 0 "reference $pin is in [scope_of $pin]"
    return
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    error "flat timing: no clock arrival of $clock at the reference pin $pin"
  }
  set at [expr { ($early + $late) / 2 - $rise }]
  set low [tcl::mathfunc::min {*}$top]
  set high [tcl::mathfunc::max {*}$top]
  set outside [expr { max(0.0, $low - $at, $at - $high) }]
  set top_mean [expr { [tcl::mathop::+ {*}$top] / [llength $top] }]
  set every_mean [expr { [tcl::mathop::+ {*}$every] / [llength $every] }]
  figure port_reference $clock top $outside [llength $top] [format \
    "%.1f at %s, top %.1f to %.1f with mean %.1f, all %d registers mean %.1f" \
    $at $pin $low $high $top_mean [llength $every] $every_mean]
}

if { ![dict size $references] } {
  error "flat timing: the constraints set no port delay with a reference pin"
}
dict for { clock pin } $references {
  if { ![dict exists $clock_latencies $clock] } {
    error "flat timing: port delays count from $clock, which has no register latencies here"
  }
  reference_figure $clock $pin [dict get $clock_latencies $clock]
}

# Skew as report_clock_skew gives it, less the clock uncertainty that it adds.
# This figure also counts clock gates and dividers, which are clocked ahead of
# their trees, so it is given for comparison and not held to the target.
with_output_to_variable text { report_clock_skew -setup -digits 3 }
set clock ""
foreach line [split $text \n] {
  if { [regexp {^Clock (\S+)$} $line -> clock] } {
    set parts {}
  } elseif { $clock ne "" && [regexp {^\s*(-?[0-9.]+) (source latency|target latency|clock uncertainty|CRPR)} $line -> value label] } {
    dict set parts $label $value
  } elseif { $clock ne "" && [regexp {^\s*(-?[0-9.]+) setup skew$} $line -> total] } {
    if { [dict size $parts] != 4 } {
      error "flat timing: report_clock_skew of $clock lacks a line: $parts"
    }
    set name [expr { [string match mod_half_* $clock] ? "mod_half" : $clock }]
    set scope [expr { [string match mod_half_* $clock] ? [string range $clock 9 end] : "design" }]
    figure tool_skew $name $scope [expr { $total - [dict get $parts {clock uncertainty}] }] 0 \
      "[dict get $parts {source latency}] - [expr { -[dict get $parts {target latency}] }] + CRPR [dict get $parts CRPR]"
    set clock ""
  } elseif { [string trim $line] ne "" && ![regexp {^-+$} [string trim $line]] && ![string match {\[INFO*} $line] } {
    error "flat timing: unread line of report_clock_skew: $line"
  }
}

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Capture less launch clock latency, with the common path credit, on the worst
# setup and hold paths between the registers of two clocks, as reported. The
# same pair's latencies midway between early and late are given beside it,
# to tell the trees' own offset from the derates.
proc crossing_skews { launch capture delay count } {
  with_output_to_variable text {
    report_checks -from $launch -to $capture -path_delay $delay -group_path_count $count \
      -endpoint_path_count 1 -format full -digits 3
  }
  set skews {}
  foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] \n$text] \x01] 1 end] {
    if { ![regexp {^(\S+)} $block -> start] || ![regexp {\nEndpoint: (\S+)} $block -> end] } {
      error "flat timing: path without start or end point: [string range $block 0 200]"
    }
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)$} $block]
    if { [llength $latencies] != 4 } {
      error "flat timing: path $start to $end has no two propagated clock latencies"
    }
    if { ![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)$} $block] } {
      error "flat timing: path $start to $end has no slack"
    }
    set credit 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $block -> credit
    set skew [expr { [lindex $latencies 3] + $credit - [lindex $latencies 1] }]
    set nominal ""
    if { [dict exists $::middle $start] && [dict exists $::middle $end] } {
      set nominal [expr { [dict get $::middle $end] - [dict get $::middle $start] }]
    }
    lappend skews [list $skew $start $end $nominal]
  }
  return $skews
}

proc crossing { name scope launch capture path_count } {
  if { ![llength $launch] || ![llength $capture] } {
    figure crossing_skew $name $scope none 0 "no register on one side"
    return
  }
  set skews {}
  foreach delay {max min} {
    set skews [concat $skews [crossing_skews $launch $capture $delay $path_count]]
  }
  if { ![llength $skews] } {
    figure crossing_skew $name $scope none 0 "no timed path"
    return
  }
  set worst [lindex $skews 0]
  foreach item $skews {
    if { abs([lindex $item 0]) > abs([lindex $worst 0]) } {
      set worst $item
    }
  }
  set values [lmap item $skews { lindex $item 0 }]
  set nominals [lmap item $skews { if { [lindex $item 3] eq "" } continue; lindex $item 3 }]
  set nominal_range [expr { [llength $nominals] ?
    [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$nominals] [tcl::mathfunc::max {*}$nominals]] : "none" }]
  puts $::out [format "crossing %-12s %-10s %4d paths, capture less launch %+.1f to %+.1f ps, without derates %s" \
    $name $scope [llength $skews] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $nominal_range]
  set worst_nominal [expr { [lindex $worst 3] eq "" ? "" : [format ", %+.1f without derates" [lindex $worst 3]] }]
  figure crossing_skew $name $scope [expr { abs([lindex $worst 0]) }] [llength $skews] \
    "[format %+.1f [lindex $worst 0]]$worst_nominal, from [lindex $worst 1] to [lindex $worst 2]"
}

# Edge-triggered registers of a clock in one scope
proc registers { clock scope } {
  lmap cell [all_registers -clock $clock -edge_triggered -cells] {
    if { [scope_of [get_full_name $cell]] ne $scope } continue
    set cell
  }
}

if { $mode eq "func" } {
  set paths 200
  set top_link [registers clk_link top]
  set top_flit [registers clk_flit top]
  set top_mgmt [registers clk_mgmt top]
  foreach instance $instances {
    set link [registers clk_link $instance]
    set half [registers mod_half_$instance $instance]
    crossing clk_link>mod_half $instance $link $half $paths
    crossing mod_half>clk_link $instance $half $link $paths
    crossing mod_half>clk_flit $instance $half $top_flit $paths
    crossing clk_flit>mod_half $instance $top_flit $half $paths
  }
  crossing clk_link>clk_flit top $top_link $top_flit $paths
  crossing clk_flit>clk_link top $top_flit $top_link $paths
  crossing clk_flit>clk_mgmt top $top_flit $top_mgmt $paths
  crossing clk_mgmt>clk_flit top $top_mgmt $top_flit $paths
}
puts $out "end figures"

# =============================================================================
# Worst paths
# =============================================================================

foreach delay {max min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -digits 1
  }
  puts $out \n[string trim $text]
}
puts $out "\nend of report"
close $out

# Flat timing of lmx_fabric

set corner $::env(SIGNOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set work $::env(FLAT_WORK)
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
set unannotated_limit $::env(FLAT_UNANNOTATED_MAX)
set failures 0

# Print one verdict line and count the failures
proc verdict {figure ok value text} {
  global corner mode failures
  if {$ok} {
    set word PASS
  } else {
    set word FAIL
    incr failures
  }
  puts "flat_timing: $word $corner $mode $figure $value ($text)"
}

# Check the inputs
foreach name {LIBERTY TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF TOP_JOINED_SPEF SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "$name: $path not found"
    }
  }
}
puts "flat_timing: $corner $mode, tile [file normalize $::env(TILE_NETLIST)] with [file normalize $::env(TILE_SPEF)]"
puts "flat_timing: $corner $mode, top [file normalize $::env(TOP_NETLIST)] with [file normalize $::env(TOP_SPEF)]"

# Read the corner's cells
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 (shift
# mode), because the conditional fall arc then disables the default arc. The
# condition is removed in a run-time copy of each library that holds one, as
# sign-off does, so that the gated registers keep their clock.
suppress_msg 1212
file mkdir $work/liberty
foreach path $::env(LIBERTY) {
  if {[file extension $path] eq ".lib"} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
      set path $work/liberty/[file tail $path]
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
      puts "flat_timing: $count ICG arcs made unconditional in [file tail $path]"
    }
  }
  read_liberty $path
}

# Link both levels
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes lmx_fabric
if {![sta::network_is_linked]} {
  error "lmx_fabric did not link; see the module warnings above"
}
set tiles [lsort [lmap cell [get_cells -filter "ref_name == lmx_tile" *] {get_full_name $cell}]]
puts "flat_timing: tile instances $tiles"
if {[llength $tiles] != 8} {
  error "expected 8 instances of lmx_tile, found [llength $tiles]"
}

# Read the parasitics, each file with its own divider
proc read_parasitics {path args} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
# The top's file is the one with the tiles' port wiring joined to it, so it is
# read last and replaces the port nets that the tiles' own reads gave.
foreach tile $tiles {
  read_parasitics $::env(TILE_SPEF) -path $tile
}
read_parasitics $::env(TOP_JOINED_SPEF)

# Count the nets without parasitics
# A driver whose net reaches no load, such as a clock tree's dummy load, has
# nothing to annotate and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set missing {}
set partial {}
set floating 0
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      lappend partial $driver
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $driver]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= ($pin ne "")} {
      incr floating
    } else {
      lappend missing $driver
    }
  }
}
if {$section ne "partial"} {
  error "report_parasitic_annotation gave no counts"
}
# Seen to fail with two of the top's nets cut from its SPEF (2 drivers partly annotated)
set count [expr {[llength $missing] + [llength $partial]}]
set example [lindex [concat $missing $partial] 0]
verdict unannotated_drivers [expr {$count <= $unannotated_limit}] $count \
  "[llength $missing] unannotated, [llength $partial] partly, $floating without loads left out, at most $unannotated_limit[expr {$count ? ", such as $example" : ""}]"

# Count the port budgets from the top's registers alone. Sign-off reads the
# tiles as macros, so its mean clock arrival leaves their registers out; the
# mean over every register of the flat netlist took a tile register 27.3 ps
# later at SS on the block of commit 3155230, and moved every clk input and
# output of the flat run by that much against sign-off.
proc ::reference_register {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lindex [dict keys $means] 0]
  set times {}
  dict for {pin corners} $pins {
    if {![string match u_tile_* [sta::get_full_name $pin]] && [dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  if {![llength $times]} {
    error "reference_register: $name reaches no register outside the tiles"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ranked {}
  dict for {pin corners} $pins {
    if {[string match u_tile_* [sta::get_full_name $pin]]} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name $corner]} {
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "flat_timing: $name budgets from $label, nearest the mean of [llength $times] top registers"
  return [list -clock $name -reference_pin $pin]
}

# Constrain the mode with propagated clocks and 5% OCV
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Report setup and hold
# Setup was seen to fail with the shift period cut to 900 ps (+7,499 ps at 10 ns, -329 ps at 900 ps).
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
foreach side {max min} check {setup hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  if {$slack > 1e9} {
    verdict ${check}_slack_ps 0 none "no $check check was timed"
    continue
  }
  verdict ${check}_slack_ps [expr {$slack >= 0}] [format %.2f $slack] "at least 0, $count endpoints below"
  verdict ${check}_tns_ps [expr {$total >= 0}] [format %.2f $total] "at least 0"
}

# Check the slew at every pin, tiles included
# The tile's timing view has no slew limit on its pins and was characterized
# with an ideal input edge, so the block's own analysis does not see a slow
# edge at a tile pin. Here the tile's first cell does.
# Seen to fail on the block of 90e0d0a (2,301 pins at SS, 2,377.9 ps at a tile's scan input)
set count [sta::max_slew_violation_count]
set worst ""
if {$count > 0} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      set worst ", worst $slew ps against $limit at $pin"
      break
    }
  }
  if {$worst eq ""} {
    error "report_check_types gave no slew violator for $count violations"
  }
}
verdict slew_violations [expr {$count == 0}] $count "pins over their slew limit$worst"

# Measure the spread of clk arrival over every flop, tiles included
# Each flop counts at the middle of its early and late arrival, so that the
# OCV derates do not widen the spread.
set falling [all_registers -fall_clock clk -edge_triggered -clock_pins]
if {[llength $falling] > 0} {
  error "[llength $falling] flops take the falling edge of clk, for example [get_full_name [lindex $falling 0]]"
}
set clocked {}
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
set arrivals {}
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict set clocked [get_full_name $pin] 1
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || [string match -nocase *inf* "$early $late"]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
set inside 0
foreach entry $arrivals {
  if {[string match u_tile_* [lindex $entry 1]]} {
    incr inside
  }
}
puts "flat_timing: clk reaches [llength $arrivals] flops, $inside of them in the tiles"
# Seen to fail in shift mode with the ICG arcs left conditional (36,352 flops)
verdict unclocked_flops [expr {[llength $unclocked] == 0}] [llength $unclocked] \
  "flops that no clock reaches[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"
if {[llength $arrivals] < 2 || $inside == 0} {
  error "too few flops of clk to measure skew across the tiles"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
# Seen to fail on a development clock tree of the block (176 ps at SS)
set skew [expr {$latest - $earliest}]
verdict skew_ps [expr {$skew <= $skew_limit}] [format %.2f $skew] \
  "at most $skew_limit, [format %.1f $earliest] at $earliest_pin, [format %.1f $latest] at $latest_pin"

puts "flat_timing: $corner $mode done, $failures failed"
exit [expr {$failures > 0}]

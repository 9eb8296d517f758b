# ============================================================================
# check_clock.tcl
# Clock skew and insertion delay at one corner
# ============================================================================

source flow/scripts/setup.tcl

set corner   $::env(CORNER)
set database $::env(DATABASE)
set spef     $::env(SPEF)

# ----------------------------------------------------------------------------
# Limits by corner, in ps
# ----------------------------------------------------------------------------

# Skew is the spread of clock arrival over the registers of one clock, and
# insertion the mean arrival. The SRAM lead is how far each SRAM clock pin
# runs ahead of the clk_core registers' mean.
set limits {
  SS {clk_core {skew 80 insertion 700} clk_ring {skew 60 insertion 450} sram_lead {30 90}}
  TT {clk_core {skew 60 insertion 500} clk_ring {skew 45 insertion 350} sram_lead {20 70}}
  FF {clk_core {skew 45 insertion 400} clk_ring {skew 35 insertion 250} sram_lead {15 60}}
}
if {![dict exists $limits $corner]} {
  fail "unknown corner '$corner'"
}

# ----------------------------------------------------------------------------
# Design at this corner
# ----------------------------------------------------------------------------

foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set errors 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::errors
  }
}

set means {}
foreach clock {clk_core clk_ring} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"]
  set arrivals {}
  foreach pin $pins {
    # The SRAMs run ahead by design and are judged by their lead below.
    # Skew and insertion delay count registers only (specification, Clock
    # tree); run a09's skew of 125.6 ps at SS was taken down to an SRAM.
    if {[[[$pin instance] liberty_cell] name] eq "fakeram7_64x256"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    fail "no register of $clock found"
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean

  set skew_limit      [dict get $limits $corner $clock skew]
  set insertion_limit [dict get $limits $corner $clock insertion]
  check {$high - $low <= $skew_limit} [format "%s %s skew %.1f ps over %d registers (%.1f to %.1f), at most %d" \
    $corner $clock [expr {$high - $low}] [llength $arrivals] $low $high $skew_limit]
  check {$mean <= $insertion_limit} [format "%s %s insertion delay %.1f ps, at most %d" \
    $corner $clock $mean $insertion_limit]
}

lassign [dict get $limits $corner sram_lead] lead_low lead_high
set srams 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
  set lead [expr {[dict get $means clk_core] - [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]}]
  check {$lead >= $lead_low && $lead <= $lead_high} [format "%s %s clock %.1f ps ahead of the registers, %d to %d" \
    $corner [get_full_name $inst] $lead $lead_low $lead_high]
  incr srams
}
check {$srams == 10} "$corner 10 SRAM clock pins found ($srams)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$errors > 0} {
  puts "check_clock: $corner FAIL, $errors checks failed"
  exit 1
}
puts "check_clock: $corner PASS"

# Bank port budget, by port group, from the flat run's inputs (MODE func|shift, CORNER SS|FF)
#
# Loads the top with its four banks as scripts/flat_timing.tcl does, then for every bank pin of a group takes the
# top's and the bank's share of the cycle, as the specification's partition budgets define them:
# - the reference is the mean clock arrival at the bank's own registers, midway between early and late;
# - a bank pin has no timing node of its own, so an input is read at its loads inside the bank and an output at
#   its driver inside the bank, and the wire across the boundary counts to the top;
# - input: top side = latest arrival at the loads less the reference; output: bank side = latest arrival at the
#   driver less the reference; the other side is the cycle less that side and the setup slack at the same pins,
#   where the cycle is the period less the 35 ps setup uncertainty of the SDC;
# - hold is the worst hold slack at the same pins.
# Each pin's figures are printed on a line of its own ("port"), and each group's figures are the worst over its
# pins in all four banks, so one row's figures can come from different pins. A pin with no arrival (no load, or
# tied) is named and left out. Lines start with BUDGET.

set ::flat_load_only 1
source scripts/flat_timing.tcl

set setup_uncertainty 35.0
set period [get_property [get_clocks core_clk] period]
if {![string is double -strict $period] || $period <= 0} {
  fail "no core_clk period"
}
set cycle [expr {$period - $setup_uncertainty}]
set label "BUDGET $mode $corner"

# Groups by the bank's port names: name, direction, patterns
if {$mode eq "func"} {
  set groups {
    request in {req_* large_hit}
    lookup_result out {lres_*}
    walk_request out {walk_valid walk_entry* walk_page* walk_vmid* walk_pcid* walk_acc*}
    walk_take in {walk_take}
    answer out {ans_valid ans_id* ans_fault ans_frame* ans_perm* ans_size}
    answer_credit in {ans_credit}
    control in {rst_n ctrl_*}
    status out {retry_room parked busy ready event_*}
  }
} else {
  set groups {
    scan_in in {scan_in*}
    scan_out out {scan_out*}
  }
}

proc valid {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Worst of rise and fall of a pin property, or "" where neither is timed
proc worst {pin property which} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[valid $value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$which {*}$values]
}

# Reference of each bank: mean of the registers' early and late clock arrivals
set reference {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $bank/* $name]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![valid $late] || ![valid $early]} {
      fail "no clock arrival at $name"
    }
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "$bank has no register clock pin"
  }
  dict set reference $bank [expr {$sum / $count}]
  puts [format "%s reference %s %.1f ps over %d clock pins" $label $bank [dict get $reference $bank] $count]
}

set skipped {}
foreach {group direction patterns} $groups {
  set top_side ""
  set bank_side ""
  set setup ""
  set hold ""
  set pins 0
  set worst_pin ""
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set ref [dict get $reference $bank]
    set hier_pins {}
    foreach pattern $patterns {
      foreach hier_pin [get_pins -quiet $bank/$pattern] {
        if {[get_property $hier_pin direction] eq "${direction}put"} {
          lappend hier_pins $hier_pin
        }
      }
    }
    foreach hier_pin $hier_pins {
      set name [get_full_name $hier_pin]
      # The bank's own net of this pin, and its leaf pins inside the bank on the far side of the boundary
      set inside {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        set pin_name [get_full_name $pin]
        if {![string match $bank/* $pin_name] || [get_property [get_cells -of_objects $pin] is_hierarchical]} continue
        set pin_direction [get_property $pin direction]
        if {($direction eq "in" && $pin_direction eq "input") || ($direction eq "out" && $pin_direction eq "output")} {
          lappend inside $pin
        }
      }
      set arrival ""
      set pin_setup ""
      set pin_hold ""
      foreach pin $inside {
        set a [worst $pin arrival_max max]
        set s [worst $pin slack_max min]
        set h [worst $pin slack_min min]
        if {$a ne "" && ($arrival eq "" || $a > $arrival)} {
          set arrival $a
        }
        if {$s ne "" && ($pin_setup eq "" || $s < $pin_setup)} {
          set pin_setup $s
        }
        if {$h ne "" && ($pin_hold eq "" || $h < $pin_hold)} {
          set pin_hold $h
        }
      }
      if {$arrival eq "" || $pin_setup eq ""} {
        lappend skipped $name
        continue
      }
      incr pins
      if {$direction eq "in"} {
        set top [expr {$arrival - $ref}]
        set inner [expr {$cycle - $top - $pin_setup}]
      } else {
        set inner [expr {$arrival - $ref}]
        set top [expr {$cycle - $inner - $pin_setup}]
      }
      puts [format "%s port %s %s top %.1f bank %.1f setup %.1f" $label $name $direction $top $inner $pin_setup]
      if {$top_side eq "" || $top > $top_side} {
        set top_side $top
      }
      if {$bank_side eq "" || $inner > $bank_side} {
        set bank_side $inner
      }
      if {$setup eq "" || $pin_setup < $setup} {
        set setup $pin_setup
        set worst_pin $name
      }
      if {$pin_hold ne "" && ($hold eq "" || $pin_hold < $hold)} {
        set hold $pin_hold
      }
    }
  }
  if {$pins == 0} {
    fail "group $group has no timed pin"
  }
  if {$hold eq ""} {
    set hold_text "none"
  } else {
    set hold_text [format "%.1f" $hold]
  }
  puts [format "%s %s %s: %d pins, top side %.1f ps, bank side %.1f ps, setup slack %.1f ps (%s), hold slack %s ps" \
    $label $group $direction $pins $top_side $bank_side $setup $worst_pin $hold_text]
}
puts [format "%s cycle %.1f ps; %d pins without timing left out: %s" $label $cycle [llength $skipped] \
  [expr {[llength $skipped] ? [join $skipped { }] : "none"}]]
puts "$label DONE"

source [file join [file dirname [info script]] load.tcl]

set stage $::env(ZEL_STAGE)
load_stage $stage
set block [ord::get_db_block]

# SPARE CELLS
set groups {}
set spare_cells 0
set spare_area 0.0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_(\w+)$} [plain_name $inst] -> group kind]} {
    continue
  }
  set master [$inst getMaster]
  dict lappend groups $group $kind
  incr spare_cells
  set spare_area [expr {$spare_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {$kind eq "flop"} {
    if {[$master getName] ne $spare_flop} {
      error "[plain_name $inst] is a [$master getName], not a $spare_flop"
    }
    lappend spare_flops $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare cells in the $stage database"
}

# CLOCK PATHS
# Each flop's clock is followed from its pin up through the tree's buffers and inverters to a
# port. A clock gate, any other driver, an open pin or a port other than clk_pix fails the flop.
proc clock_path {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return [list "no clock" {}]
  }
  set path {}
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      lappend path "[$bterm getName] (port)"
      if {[$bterm getName] ne "clk_pix"} {
        return [list "port [$bterm getName]" $path]
      }
      if {$inverters % 2} {
        return [list "inverted clock" $path]
      }
      return [list ok $path]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list "undriven net" $path]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path "[plain_name $inst] ($master)"
    if {[string match sg13g2_*lgcp* $master]} {
      return [list "clock gate" $path]
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      return [list "driven by $master" $path]
    }
    if {[string match *inv* $master]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "open buffer input" $path]
    }
  }
  return [list "no port within 64 levels" $path]
}

set report [open [stage_dir $stage]/spare_clocks.txt w]
set failures {}
foreach entry [lsort -index 0 [lmap flop $spare_flops {list [plain_name $flop] $flop}]] {
  set flop [lindex $entry 1]
  lassign [clock_path $flop] verdict path
  set line [format "%-16s %-14s %s" [plain_name $flop] $verdict [join $path " <- "]]
  puts $report $line
  puts $line
  if {$verdict ne "ok"} {
    lappend failures "[plain_name $flop]: $verdict"
  }
}

# SUMMARY
# Every group holds exactly one flop.
set free [expr {[llength $spare_flops] - [llength $failures]}]
dict for {group kinds} $groups {
  set flops [llength [lsearch -all -exact $kinds flop]]
  if {$flops != 1} {
    lappend failures "$group: $flops flops"
  }
}
set summary [list \
  "spare groups: [dict size $groups]" \
  "spare cells: $spare_cells" \
  [format "spare area: %.1f um2" $spare_area] \
  "spare flops: [llength $spare_flops], $free on free-running clk_pix leaves" \
  "failures: [llength $failures]"]
foreach line $summary {
  puts $report $line
  puts $line
}
close $report
if {[llength $failures] > 0} {
  error "[llength $failures] spare clock failures, such as [lindex $failures 0]"
}

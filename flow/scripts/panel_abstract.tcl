# ==============================================================================
# panel_abstract.tcl : LEF abstract and one corner's timing view
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(BCS_CORNER)
set folder $::env(BCS_OUT)
file mkdir $folder

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# With several corners loaded, every view would get the slow clock to output
# delay, which hides hold misses at the top.
read_corner_libs $kit $corner

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
# The view constraints leave out fclk and the port driving cells, whose delay
# the model would count into every arc. The test enables stay free, so the
# view also holds the scan arcs for the top's shift mode.
read_db $::env(BCS_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(BCS_TIMING_VIEW) 1
read_sdc $::env(BCS_SDC)
read_spef $::env(BCS_SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name bcs_panel_$corner -cell_name [$block getName] \
  $folder/[$block getName]_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $folder/[$block getName].lef
}

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------
# Register arrival from each clock pin, which the top's tree must balance,
# and the slew at every input pin of the clock network: at register and SRAM
# clock pins, where the kit's limit applies, and at the tree's own cells.
set out [open $folder/clocks_$corner.txt w]
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk clk_lane} {
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  set times [lsort -real $times]
  set line [format "%-8s latency mean %6.1f min %6.1f max %6.1f spread %5.1f ps over %d registers" \
    $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  puts "abstract $corner: $line"
  puts $out $line
}

set pending {}
foreach port {clk clk_lane} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
set worst {tree 0.0 register 0.0}
set worst_pin {tree "" register ""}
set pins 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    incr pins
    set kind [expr {[regexp {^(BUF|INV|ICG|CKINV)} $name] ? "tree" : "register"}]
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst_pin $kind [get_full_name $pin]
    }
    if {[regexp {^(BUF|INV|ICG|CKINV)} $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
foreach kind {register tree} {
  set line [format "clock slew max %.1f ps at %s pins, %s" \
    [dict get $worst $kind] $kind [dict get $worst_pin $kind]]
  puts "abstract $corner: $line"
  puts $out $line
}
puts "abstract $corner: $pins clock network pins"
close $out

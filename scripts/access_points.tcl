# Counts the signal, clock and reset pins of standard cells in a database (DB, an environment variable) that hold
# no preferred access point, and names up to 60 of them. A probe, run by hand:
#   DB=build/flow/results/5_3_route.odb openroad -exit -no_init -threads 1 scripts/access_points.tcl
# It fails when DB is unset or holds no signal pin.
if {![info exists ::env(DB)]} { puts "FAIL: set DB to the database to read"; exit 1 }
read_db $::env(DB)
set block [ord::get_db_block]
set count 0
set none {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {SIGNAL CLOCK RESET} [$net getSigType]] < 0} { continue }
    incr count
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend none "[$inst getName] [$master getName] [[$iterm getMTerm] getName] [$inst getOrient]\
        [$inst getLocation] net [$net getName]"
    }
  }
}
if {$count == 0} { puts "FAIL: $::env(DB) holds no signal pin of a standard cell"; exit 1 }
puts "standard cell signal pins $count, without a preferred access point [llength $none]"
foreach line [lrange $none 0 59] { puts $line }

# Full scan: every flop to its scan twin, clock-gate test enables to test_mode

global block db
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 911 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

# Scan twins by name: dfxtp_2 becomes sdfxtp_2, edfxtp_1 sedfxtp_1
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $old -> prefix kind]} continue
  set twin [$db findMaster ${prefix}s$kind]
  if {$twin eq "NULL"} { utl::error FLW 912 "$old has no scan twin" }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  dict incr counts "$old -> [$twin getName]"
  incr swapped
}
dict for {pair count} $counts { utl::info FLW 913 "scan swap $pair: $count" }
utl::info FLW 914 "$swapped flops swapped to scan twins"

# Test enables of the clock gates
# Synthesis ties the test pin of the gates that it infers; scan needs all
# of them open in shift.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set moved 0
foreach inst $gates {
  set pin [$inst findITerm SCE]
  set old [$pin getNet]
  if {$old eq $test_mode} continue
  $pin disconnect
  $pin connect $test_mode
  incr moved
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
    if {[string match *conb* [[$tie getMaster] getName]]} {
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
}
utl::info FLW 915 "$moved clock-gate test enables moved to test_mode"

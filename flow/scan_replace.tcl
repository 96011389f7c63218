# ----------------------------------------------------------------------------
# scan_replace.tcl   Swap flops for their scan twins
# ----------------------------------------------------------------------------

# First synchronizer stages stay plain flops and join no chain
proc is_sync_first_stage {name} {
  foreach path $::sync_first_stages {
    set quoted [string map {. \\. [ \\[ ] \\] $ \\$} $path]
    if {[regexp "^$quoted\(\\\[\\d+\\\]\)?\\\$" $name]} {
      return 1
    }
  }
  return 0
}

set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  utl::error FLW 20 "no scan_en net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  if {[is_sync_first_stage [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # The scan twin has two more pins, so odb cannot swap the master in
  # place; a new instance of the same name takes over the nets
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block "${name}_qn"]
    }
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # Scan input holds the flop's own output until the chains are stitched
  [$scan_inst findITerm SE] connect $scan_net
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  incr swapped
}

foreach path $sync_first_stages {
  if {[lsearch -glob $kept "$path*"] < 0} {
    utl::error FLW 22 "synchronizer stage $path matches no flop"
  }
}
utl::info FLW 23 "$swapped flops swapped to scan flops, [llength $kept] synchronizer first stages kept"

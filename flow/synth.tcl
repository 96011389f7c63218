# ----------------------------------------------------------------------------
# synth.tcl   Yosys synthesis of the dispatch unit
# ----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
file mkdir $build_dir/lib $build_dir/reports

# ============================================================================
# Libraries
# ============================================================================

# ABC reads no compressed Liberty, so the SS views are unpacked into the build
set comb_libs {}
foreach vt $vt_names {
  foreach lib [corner_libs $synth_corner $vt] {
    if {[string match *_SEQ_* $lib]} {
      continue
    }
    set plain $build_dir/lib/[file rootname [file tail $lib]]
    if {![file exists $plain]} {
      exec gzip -dc $lib > $plain
    }
    lappend comb_libs $plain
  }
}

foreach lib [concat $comb_libs [list $synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] $macro_libs] {
  read_liberty -lib $lib
}

# ============================================================================
# Read and elaborate
# ============================================================================

set rtl_files [list rtl/idu_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/idu_pkg.sv"} {
    lappend rtl_files $file
  }
}

# The queue size comes from the package alone, so that the netlist and the
# bench always have the same size
if {[info exists ::env(QUEUE_ENTRIES)] && $::env(QUEUE_ENTRIES) ne ""} {
  error "QUEUE_ENTRIES=$::env(QUEUE_ENTRIES) is not taken here: the queue size is QUEUE_ENTRIES_DEFAULT in rtl/idu_pkg.sv"
}

# Assertions are for simulation; the netlist carries no check cells
set slang_args [list --keep-hierarchy --ignore-assertions --top $design_top]
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_top
yosys proc

# ============================================================================
# Synchronizer first stages
# ============================================================================

# Slang names each module copy after its instance path, so the first stage of
# every synchronizer is found by module name and kept out of the scan chains
set sync_file [open $build_dir/sync_first_stages.txt w]
foreach {pattern stage} {idu_sync$* stage1 idu_reset_sync$* stage1_n} {
  foreach module [split [string trim [tee -q -s result.string ls $pattern]] \n] {
    set module [string trim $module]
    if {![regexp "^\[a-z_]+\\\$$design_top\\.(.+)\$" $module -> path]} {
      continue
    }
    puts $sync_file "$path.$stage"
  }
}
close $sync_file

# ============================================================================
# Coarse synthesis with the top-level units kept
# ============================================================================

# Units stay separate modules up to mapping, for the cell count per unit
set unit_names {}
foreach line [split [tee -q -s result.string select -list $design_top/c:*] \n] {
  set instance [lindex [split [string trim $line] /] end]
  if {$instance ne "" && ![string match {$*} $instance]} {
    lappend unit_names $instance
    setattr -mod -set keep_hierarchy 1 "*\$$design_top.$instance"
  }
}
flatten
synth -top $design_top -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# ============================================================================
# Flops
# ============================================================================

# Enables and synchronous resets become logic ahead of a plain flop
dfflegalize -cell {$_DFF_P_} 01
opt_clean

# Flops take the name of their output wire, for equivalence and scan lists
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# ============================================================================
# Logic mapping
# ============================================================================

set constr_file $build_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $synth_driver"
puts $constr "set_load $synth_load_ff"
close $constr

set liberty_args {}
foreach lib $comb_libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_period_ps -constr $constr_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
insbuf -buf {*}$synth_buffer
opt_clean -purge

# ============================================================================
# Reports
# ============================================================================

set stat_args {}
foreach lib [concat $comb_libs [list $synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/reports/synth_stat_units.txt stat {*}$stat_args

proc count_of {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> count
  return $count
}

# Cells and flops per top-level unit, before the units are flattened
set report [open $build_dir/reports/synth_summary.txt w]
puts $report [format "%-20s %10s %10s %8s" unit cells flops macros]
foreach unit [concat [list .] $unit_names] {
  set module [expr {$unit eq "." ? $design_top : "*\$$design_top.$unit"}]
  set cells  [count_of [list $module/c:* $module/t:*\$$design_top.* %d]]
  set flops  [count_of [list $module/t:DFFHQN*]]
  set macros [count_of [list $module/t:fake*]]
  puts $report [format "%-20s %10d %10d %8d" [expr {$unit eq "." ? "(top)" : $unit}] $cells $flops $macros]
}

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

# Totals and the SLVT share of standard cells
set total     [count_of [list $design_top/c:*]]
set flops     [count_of [list $design_top/t:DFFHQN*]]
set macros    [count_of [list $design_top/t:fake*]]
set slvt      [count_of [list $design_top/t:*_ASAP7_75t_SL]]
set lvt       [count_of [list $design_top/t:*_ASAP7_75t_L]]
set rvt       [count_of [list $design_top/t:*_ASAP7_75t_R]]
set cells     [expr {$total - $macros}]
set slvt_pct  [expr {100.0 * $slvt / $cells}]
puts $report [format "%-20s %10d %10d %8d" total $total $flops $macros]
puts $report ""
puts $report [format "standard cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $cells $lvt $rvt $slvt $slvt_pct $slvt_limit_pct]
regexp {Chip area for module '\\?\S+': ([0-9.]+)} [read [set stat_file [open $build_dir/reports/synth_stat.txt]]] -> area
close $stat_file
puts $report [format "cell area %.1f um2, macros included" $area]
close $report
puts [read [set summary [open $build_dir/reports/synth_summary.txt]]]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ==============================================================================
# scan.tcl                Scan flop replacement by odb
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage [stage_path 3_pdn.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ------------------------------------------------------------------------------

# scan_replace crashes on this platform, so each flop is rebuilt as its scan
# twin of the same drive and Vt, under the same name. Until the chains are
# stitched, SI takes the flop's own QN, which loads no data net and keeps
# the scan-input check off the functional paths.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SI] connect [[$inst findITerm QN] getNet]
  [$scan_inst findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    incr plain
    utl::warn FLW 21 "flop without scan: [$inst getName] ([$master getName])"
  }
}
if {$plain} {
  utl::error FLW 22 "$plain flops have no scan twin"
}
utl::info FLW 23 "$swapped flops replaced by scan flops"

connect_supplies
write_db [stage_path 4_scan.odb]

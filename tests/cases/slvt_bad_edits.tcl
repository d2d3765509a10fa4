# ============================================================================
# slvt_bad_edits.tcl : translation ports swapped whole to SLVT cells
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Every logic cell of the eight ports takes its SLVT twin, as if their
# timing had been closed by threshold voltage alone
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match {g_port*} [$inst getName]] || ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    $inst swapMaster $twin
  }
}

# expect: supply:
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

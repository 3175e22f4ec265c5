# expect: enters the short gap
set block [ord::get_db_block]
set lower [[$block findInst {g_chan\[2\].u_ring.u_ram.u_macro}] getBBox]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block extra_row $site [$lower xMin] [$lower yMax] R0 HORIZONTAL 40 [$site getWidth]

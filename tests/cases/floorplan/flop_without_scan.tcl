# expect: is still DFFHQNx1
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
odb::dbInst_create $block $master extra_flop

# expect: 401 cells added or moved, over the limit of 400
master = block.getDataBase().findMaster("BUFx2_ASAP7_75t_L")
core = block.getCoreArea()
for index in range(401):
    inst = odb.dbInst.create(block, master, f"eco_case_buffer_{index}")
    inst.setLocation(core.xMin() + 54 * (index % 100), core.yMin() + 270 * (index // 100))
    inst.setPlacementStatus("PLACED")

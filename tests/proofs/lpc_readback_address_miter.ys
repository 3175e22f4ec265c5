# one symbolic address for every macro, and one first word per macro pair
connect -set u_gold.u_data_ram.u_macro.address address
connect -set u_gate.u_data_ram.u_macro.address address
connect -set u_gold.u_side_ram.u_macro.address address
connect -set u_gate.u_side_ram.u_macro.address address
connect -set u_gold.u_data_ram.u_macro.initial_word data_initial
connect -set u_gate.u_data_ram.u_macro.initial_word data_initial
connect -set u_gold.u_side_ram.u_macro.initial_word side_initial
connect -set u_gate.u_side_ram.u_macro.initial_word side_initial

# data of other reads, free on each side
expose -input w:u_*.u_*_ram.u_macro.other_data

# expect: handoff FAIL liberty: lpc_TT.lib is empty
rm lpc_TT.lib
touch lpc_TT.lib

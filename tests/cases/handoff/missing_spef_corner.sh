# expect: handoff FAIL spef: no lpc_FF.spef
rm lpc_FF.spef

# REGISTER ARRAYS
# Arrays with write ports are mapped to flip-flops here. Left as memories,
# memory_share joins neighbouring words into one wide word and the flip-flops
# are named after it, so that y_stage[2][4] appears as y_stage[1][4].
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0

# FLIP-FLOPS
# Flip-flops are kept so that opt_merge cannot fold two registers with the same
# next state into one (fresh into total_opened, slot_push into slot_valid). The
# rtl check finds no partner for the register that was folded away.
setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe

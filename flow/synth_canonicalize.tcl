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

# STATE MACHINES
# The enumerator's state has a copy for the probe (probe_state), which the sign-off
# rtl check reads as one register with the state, since the RTL gives both the same
# next state. Recoded by the fsm pass, the state became one-hot while its copy stayed
# binary, and the rtl check could pair neither: 426 registers of the enumerator and
# the track buffers' chip enables differed from the RTL (r10). Both keep the RTL's
# binary code here.
setattr -set fsm_encoding {"none"} *enumerator*/w:state *enumerator*/w:probe_state

# Synthesis would otherwise merge the words of a register array (u_counters.count) into
# wider ones and name the flip-flops after those.
memory_collect
memory_map

# SYNTH_CANONICALIZE_TCL: every array that the frontend leaves as a written memory becomes registers
# here, at its full width, before the coarse synthesis narrows a memory to the bits that are read and
# numbers its bits again. The registers then keep the RTL's names (queue[0][94] is bit 94 of word 0
# of queue), which the comparison of the final netlist with the RTL pairs by name. With the memories
# mapped later, route_10's run extractor queue kept 65 of 97 bits as queue[n][0] to [64], and 4,616
# registers' next states could not be matched to the RTL. Read-only memories (the TAP's state table)
# stay for synthesis to map: mapped here, the TAP's state register lost its partner in the RTL.
memory_collect
select -set arrays t:\$mem_v2 r:WR_PORTS>0 %i
memory_map @arrays
opt_clean

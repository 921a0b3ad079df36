# Memories are mapped to flip-flops here, one register a word, so that every flip-flop keeps its
# RTL name. Left to synth, memory_share widens the words of the bank group timers and memory_dff
# folds the tFAW pointer into a read port, which leaves those registers renamed or unnamed.
yosys proc
memory -nordff -nowiden

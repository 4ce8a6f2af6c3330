# Goals on the frozen figures of release 1.3, derived from the RTL change of 1.2 (eco/1.2, rtl.patch) and
# from what the 1.1 layout's netlist holds, before the edit runs. The derivation is in runs/eco_1_3_search.rst,
# section "Targets before the edit"; in short:
#   new registers: one registered reset for each of the ten FIFO ends                               10
#   their inputs: the inverse of the end's reset, a NAND of the port's reset and the core reset as the
#     port sees it for the three port-side write ends (one gate for the host's two, one for the MAC's),
#     and an inverter where the start has no net of the polarity                                       5
#   the two AND terms (port-side write ends' synchronizers and rd_beats_seen read the AND): 2 gates     2
#   the terms of each end that read its reset (write end: run, state walk; read end: run, state walk,
#     fire, clear, in-transfer; 35 terms): a moved pin where the term reads the reset at a pin of its
#     own, else one AND or OR gate where the term reads no reset or shares its gate                  35
#   the registered reset in the polarity that a term reads: one inverter for each new register        10
#   the core reset in the three ready terms: one gate each                                              3
#   split gates (a gate that feeds old and new readers is copied): one for each read end and each
#     port-side write end                                                                               8
#   repair and hold: one cell for each new net above (a new net to a far reader may need a buffer,
#     one from a register a hold cell)                                                                 73
# Sum 146 added cells, under the ceiling of 150. The edit moves load pins and removes no cell; a repair
# round may replace a cell by another size, within one cell for each four new nets.

[[goal]]
figure = "cells_added"
max = 146

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_resized"
max = 20

# every start cell is locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# two nets for each new cell (its output and the net that it takes its input from) and the nets of the
# moved pins, within the ceiling of 400
[[goal]]
figure = "nets_rerouted"
max = 400

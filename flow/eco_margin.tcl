# setup repair on the routed extraction, with a margin for the fill
# The metal fill is drawn after this round and adds coupling that the extraction here does not
# see. On the first layout of this netlist it took up to 0.14 ns from a path's setup slack (the
# input register of the engine's second twiddle multiplier), so setup is repaired to 0.2 ns, which
# fewer than 80 endpoints lack. The fill only adds delay, so hold is repaired where the setup
# repair broke it and nowhere else.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.0

# Registers whose next state release 1.2 changes. Every other register of the patched synthesis
# is new or keeps its function, which the equivalence of the ECO's netlist with that synthesis
# proves.
changed = ["u_contour.cap_valid[0]$_DFF_PP0_", "u_contour.cap_valid[1]$_DFF_PP0_"]

# Spare groups, spread evenly over the core's free sites
[spares]
groups = 150
gates = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_mux2_1"]
flop = "sg13g2_sdfrbpq_1"
tie_low = "sg13g2_tielo"
tie_high = "sg13g2_tiehi"

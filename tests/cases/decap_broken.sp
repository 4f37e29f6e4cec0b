* a decap whose NMOS names a threshold flavour that the kit has no model for
.subckt DECAPx1_ASAP7_75t_R VDD VSS
MN gate_p gate_n VSS VSS nmos_hvt l=20n nfin=3
MP gate_n gate_p VDD VDD pmos_rvt l=20n nfin=3
.ends

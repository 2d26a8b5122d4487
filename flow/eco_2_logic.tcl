# Release 1.2: the new logic of IDCODE bit 29 and VERSION bit 2, on spare cells
#
# Each gate is {role master inputs loads purpose}. An input comes from a cell of the
# release 1.1 database {cell INSTANCE PIN}, by the net on that pin, or from an
# earlier gate {gate ROLE}. Loads are {INSTANCE PIN} pins that leave their net
# for the gate's output. Names are those of the release 1.1 netlist, read
# with scripts/eco_cones.py (runs/release-1.2.rst gives the cones).

set eco2_gates {
  {idcode_29_or sg13g2_nor2_1
    {A {cell eco1_083316_ Y} B {cell eco1_083253_ Y}}
    {}
    "NOR of IDCODE bit 29's shift and hold term with the IDCODE capture decode"}
  {idcode_29 sg13g2_inv_2
    {A {gate idcode_29_or}}
    {{u_core.u_jtag_tap.dr_shift[29]$_DFFE_PN0P_ D}}
    "IDCODE bit 29 next state, which now captures 1 (version field 3)"}
  {version_address_0_1 sg13g2_a21oi_1
    {A1 {cell _088315_ Y} A2 {cell _088326_ Y} B1 {cell _076985_ Y}}
    {{_088496_ B1}}
    "decode of register address 0 or 1, the VERSION bit 2 term (0x0005)"}
}

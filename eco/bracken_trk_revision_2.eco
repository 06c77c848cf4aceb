# Revision 2 of the test access port, on the spares of cluster 26
#
# Each line is a verb and its fields:
#   net NAME                       makes a new net
#   untie INSTANCE PIN TIE_NET     takes a spare's input off its tie-low net
#   break INSTANCE PIN NET         takes a pin off its present net
#   connect INSTANCE PIN NET       puts a pin on a net
# The stage stops where a pin is not on the net that the line names. Net names are those of the
# release 1.1 layout. Cluster 26 stands 23 um from the centre of the changed registers' cells,
# and cluster 25 at 104 um is the next nearest; cluster 26 holds every gate that the change needs.

# Capture-IR, state 1010
# _13751_ is low in Capture-IR (1010) and Shift-IR (1011) alone, so state[0] low leaves Capture-IR.
net rev2_capture_ir
untie spare_c26_nor2 A spare_c26_tie0_lo
untie spare_c26_nor2 B spare_c26_tie0_lo
connect spare_c26_nor2 A _13751_
connect spare_c26_nor2 B u_tap.state[0]
connect spare_c26_nor2 Y rev2_capture_ir

# Instruction register bit 3 captures BIST done in tck
# The release 1.1 next state _13760_ is 0 in Capture-IR, so OR-ing in Capture-IR and done gives
# the new capture and leaves Shift-IR and hold as they were.
net rev2_instruction_shift_3_next
untie spare_c26_ao21 A1 spare_c26_tie1_lo
untie spare_c26_ao21 A2 spare_c26_tie0_lo
untie spare_c26_ao21 B1 spare_c26_tie1_lo
connect spare_c26_ao21 A1 rev2_capture_ir
connect spare_c26_ao21 A2 u_tap.u_bist_done.q
connect spare_c26_ao21 B1 _13760_
connect spare_c26_ao21 X rev2_instruction_shift_3_next
break u_tap.instruction_shift[3]$_DFFE_PP0P_ D _13760_
connect u_tap.instruction_shift[3]$_DFFE_PP0P_ D rev2_instruction_shift_3_next

# IDCODE bit 28 captures 0
# _15201_ is Capture-DR with IDCODE selected, the term that loads the code's one bits. The mux
# passes the release 1.1 next state _15232_ elsewhere and its A1, still tied low, in that term.
net rev2_data_shift_28_next
untie spare_c26_mux2 A0 spare_c26_tie1_lo
untie spare_c26_mux2 S spare_c26_tie1_lo
connect spare_c26_mux2 A0 _15232_
connect spare_c26_mux2 S _15201_
connect spare_c26_mux2 X rev2_data_shift_28_next
break u_tap.data_shift[28]$_DFFE_PP0P_ D _15232_
connect u_tap.data_shift[28]$_DFFE_PP0P_ D rev2_data_shift_28_next

# IDCODE bit 29 captures 1
# The release 1.1 next state _15235_ OR _15201_, built as a NAND of the two inverted terms.
net rev2_data_shift_29_hold_n
net rev2_capture_idcode_n
net rev2_data_shift_29_next
untie spare_c26_inv1 A spare_c26_tie0_lo
untie spare_c26_inv4 A spare_c26_tie0_lo
untie spare_c26_nand2 A spare_c26_tie0_lo
untie spare_c26_nand2 B spare_c26_tie0_lo
connect spare_c26_inv1 A _15235_
connect spare_c26_inv1 Y rev2_data_shift_29_hold_n
connect spare_c26_inv4 A _15201_
connect spare_c26_inv4 Y rev2_capture_idcode_n
connect spare_c26_nand2 A rev2_data_shift_29_hold_n
connect spare_c26_nand2 B rev2_capture_idcode_n
connect spare_c26_nand2 Y rev2_data_shift_29_next
break u_tap.data_shift[29]$_DFFE_PP0P_ D _15235_
connect u_tap.data_shift[29]$_DFFE_PP0P_ D rev2_data_shift_29_next

# Metal revision 6: bit 0 moves to its low tie and bit 1 to its high tie
revision 0 0
revision 1 1

# CLONED OCCUPANCY BIT
# spare_29_flop_0 shares the clock leaf and reset of sequencer.occupancy[116] and takes its next state (_21554_),
# then drives two of its three loads from its own output, which already continues the scan chain.
disconnect spare_29_flop_0 D
connect spare_29_flop_0 D _21554_
disconnect _26994_ B1
connect _26994_ B1 scan_spare_29_flop_0
disconnect _26831_ A2
connect _26831_ A2 scan_spare_29_flop_0

# nets of the patched netlist that a net of release 1.0's layout stands for, read by scripts/eco_cones.py:
# net of the patched netlist, cell of the layout, its output pin, and 'inverted' where the pin carries the
# complement (the patch then adds an inverter). Each is checked on random values and
# proved equal by the equivalence checker with every other net that the patch takes from the layout.
#
# the close enable of the tracking registers, ~wait_valid & read_refused, kept as a net in the patched RTL;
# in release 1.0 its complement is the a21o that selects the held value of wait_entry and read_hold_xline. Its value is 1 only when the
# close attempt's line meets a read, too rarely for the random values to find it
u_evict.close_refused _095921_ X inverted

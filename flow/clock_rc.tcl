# Clock wire model

# Clock nets that drive no register clock pin (trunks, roots, taps, subtaps, branches and
# the clock gates' outputs to their leaves) route on M4 to M7, mostly on M4 and M5. The
# leaves route with the signals on M2 and M3, as the global router gives the signal layers
# to every clock net with register pins.
#
# The estimate takes one resistance and capacitance for every clock net. The resistance is
# that of the trunks on M4 and M5 in release 1.3's extraction (run clean-5), 19.8 ohm/um.
# The capacitance is fitted to that extraction, where the double-spaced trunks came out at
# 0.10 fF/um, the roots and taps at 0.13 and the leaves at 0.18: 0.13 fF/um gave the four
# groups' mean latencies within 2 ps of the extraction on average, where the kit's M5
# figures read 30 ps high.
set_wire_rc -clock -resistance 1.98e-02 -capacitance 1.30e-01

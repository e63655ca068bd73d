Run 10: antenna repair in the trunk pass (trial)
================================================

Run 10 repeats run 9 from its global route with one change: the trunk pass
repairs antennas itself, with hard placement blockages that keep the diodes
1.0 um clear of the met4 straps, and the main session places the same diodes
on the same trunk nets before the main pass. A first trial without the
blockages had cleared all six trunk nets with 34 diodes, but two diodes stood
beside straps and the trunk stacks to them broke met4 spacing (gaps down to
0.05 um).

With the blockages the trunk pass ended with no antenna fault and only the
known trunk-rule spacing fault of ``net8117`` (0.51 um where the rule asks
0.6 um). The main pass went from 28,358 faults to 0. The flow's antenna
repair after it then kept finding one signal net over the ratio and routing
again; it was still repeating when this session's work was landed, so run 10
has no final database and no sign-off run. The change is not in the
committed flow, which is still run 9's.

After the session
-----------------

The run went on after its session had ended and reached the final report.
The flow's antenna loop repeated four rounds of 11 diodes on one SRAM data
net, ``u_chirp_table/g_copy[1].u_sram/net8600`` into ``din0[21]``, which carries
about 460 um of met4 into a gate of 0.06 um2: each round added just the
diodes that its estimate asked for, and the route to them broke the ratio
again (13,076 against 13,232 at the end). The final database read back with
0 antenna faults, one trunk wire 0.510 um from a strap (``net8117``), and a
met5 via pad of the ``ring_clk`` trunk 0.22 um past the west edge, which the
hand-off checks of a later session found. Commit b5f7fa4 took the trunk-pass
repair into the flow with a bounded loop of its own; run 11 follows.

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

ems_port: release run (release 01)
==================================

The partition's layout has not changed since it was signed off in run
``ems_port_signoff_01``. Its views were written again by the corrected
abstract script of commit 5488e33, and the testbench gained the held-read test
of commit 4d5dbc4. On that commit we ran the sign-off command with its release
bars, on the database that ``make signoff`` had rebuilt::

    signoff run signoff/ems_port.toml --release --out build/signoff/ems_port_release

It passed in about ten minutes::

    PASS  slack        36 of 36 items passed, 56 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  routing      6 of 6 items passed, 234 s
    PASS  bench        16 of 16 items passed, 320 s
    PASS  drc          3 of 3 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 590 s
    figures: ... setup_slack_ns=0.005953 hold_slack_ns=0.006135 ... die_area_um2=4369.8 ...
    SIGNOFF PASS ems_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures are those of ``ems_port_signoff_01``: setup +6.0 ps at SS and
hold +6.1 ps at FF. The mutants check lists two survivors at this level,
ems_port 14 (the lane clock select, which matters only in the shift mode) and
ems_port 90 (the overflow crossing's reset); both stand in the pending list
with their reasons.

Notes from the run that matter to the integrator: the drc deck ran on 36 of the
die's 52 windows, LVS traces metal and vias to the cells' pins since the kit
has no LVS deck, and power comes from activity without cell delays, so glitch
power is left out.

r14: record run, stopped
========================

Run r14 was to write the sign-off record of release 1.1: one
``make signoff SIGNOFF_ARGS="-j 7 --record"`` from a fresh clone of commit
3b2e80b into an empty build folder, started at 00:15:27 UTC on 2026-12-25. It
did not finish.

What it did
-----------

The flow rebuilt the layout of r13 from synthesis on. The ECO stage chose the
same 94,066 swaps and wrote the same 93,986, and the final DEF has the MD5 of
r13's (``f72f1be0eb0f...``). Sign-off passed its first groups::

    PASS  size         2 of 2 items passed, 143 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  placement    4 of 4 items passed, 184 s
    PASS  structure    7 of 7 items passed, 217 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  crossings    10 of 10 items passed, 728 s
    PASS  equiv        6 of 6 items passed, 819 s

At 00:47 the kernel stopped the sign-off command for lack of memory (17 GB
resident), while the sign-off run of r13 (six jobs) shared the machine. The
make target then ran the own checks. The planted fault of the SLVT share
check no longer failed::

    ok slvt_share_pct 10.9 <=28.0 (13710 SLVT of 125709 standard cells, ...)
    slvt_swap: the check passed a bad input

The fault swapped three in ten LVT cells to SLVT. After the ECO stage most
cells are RVT, so that no longer reached the limit. The fault now swaps LVT
and RVT cells (be070e7). On the r13 build it then made the check fail, and
the other layout faults failed their checks as before. The other own checks
of r14 ran: the floorplan check and its faults, the layout checks, the
four-state run and the grant check with their faults, scan shift (40 of 40
chains) and memory BIST on the netlist with their faults, the views check
(VIEWS PASS), and the ECO stage's refusal of a bad fix all passed. The IR map
failed, because the stopped sign-off left no IR results to read. The views
check's planted faults were stopped at 00:54 to free the machine.

What followed
-------------

No second record run of the whole sign-off fitted before the release run.
The record was renewed instead by r13's ``--record --only power`` on the
same layout (r13 record). The release run r15 compared all 20 figures with
it.

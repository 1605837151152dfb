.. ===========================================================================
.. timer_comparison.rst : flow's timer against sign-off's timer, R25
.. ===========================================================================

==========================================
Setup at SS: Flow's Timer and Sign-Off's
==========================================

1. Finding
==========

On the release layout of run R25, the flow's own timer read the level-1
endpoints ``u_l1_vert.g_lane[2].u_lane.stage1_r1[13]`` and
``stage1_r1_next[13]`` at -2.7 and -2.8 ps, where sign-off's timer read
+12.2 and +12.1 ps. The flow's ECO acts on the flow's figures, so it spent
its last rounds on a miss that sign-off does not see. Both timers were run
again on the R25 build, with the same final DEF, the same SS Liberty,
sign-off's SS parasitics and the functional constraints, and the worst
path to ``stage1_r1[13]`` was compared stage by stage. The session with
sign-off's timer reproduced sign-off's own figures exactly (worst slack
+1.082 ps).

2. Stages that agree
====================

Both timers read the same parasitics (130,500 nets, 149 drivers without
parasitics in each) and hold the same derates: 5% early and late on cells
and wires, and 10% on the SRAM views, which this path does not touch. On
launch and capture every clock buffer agrees within 0.04 ps (launch at
329.3 ps, capture at 964.0 ps), and so do the reconvergence credit at the
engine's clock gate (23.8 ps), the uncertainty (20 ps) and the capture
register's setup time (27.0 ps). Slews agree within 0.1 ps, and reading the
layout as DEF or as the flow's database gives the same figures in each
timer.

3. Where they part
==================

The timers first part at the full adder ``_158626_`` (FAx1), from A rising
to SN falling. It takes 79.8 ps in sign-off's timer and 94.1 ps in the
flow's, and its slower output slew adds about 0.5 ps further on, so the
arrival differs by 14.8 ps. Its inputs A, B and CI come from
``unpack_a_tap[11]``, ``[14]`` and ``[12]``, registers that hold copies of
one sign bit and share one D net. By default the flow's timer times inputs
that carry one signal as switching together. Sign-off's timer takes each
library arc with the other inputs held. No setting of the layout scripts,
extraction, corner, derate or constraint plays a part.

The slacks are given below in ps.

================================  ==============  ============  =============================
Endpoint                          Sign-off's      Flow's        Flow's, inputs on one signal
                                  timer           timer         timed one at a time
================================  ==============  ============  =============================
``stage1_r1[13]``                 +12.2           -2.7          +12.1
``stage1_r1_next[13]``            +12.1           -2.8          +12.0
Worst endpoint                    +1.1            -2.8          +1.0
================================  ==============  ============  =============================

Among the 400 worst endpoints, 77 read more than 1 ps worse in the flow's
timer, and 66 of them move by more than 1 ps, up to 14.8 ps, when its
joint switching is turned off. With it off, every register-to-register
endpoint agrees within 0.2 ps. On the flow's own parasitics the ECO's last
worst slack is -7.1 ps with the default and -5.9 ps without it.

4. Fix and what stays open
==========================

The setting belongs to the flow's timer, so its change goes into the
layout hook in ``tools/``. It changes the input of every layout stage, so
the layout is rebuilt from the floorplan. Trial layouts T2 and T4 (run
record *Lane-2 Tap and Timer Settings on the Release Layout*) did so and
gained margin at sign-off, but in each one SRAM clock lead fell under the
project's floor after routing, so the setting was not taken into release
1.0. It goes into the next layout with a step that mends the leads after
routing. Until then the flow's figures on these endpoints are the
known difference above. Whether three inputs that rise together are slower
in silicon than the library arc was not examined, and sign-off's reading
decides. Port paths from ``l1_tready`` still differ by up to 1.9 ps,
because the two timers take different reference registers for the port
delays. That difference was not examined further.

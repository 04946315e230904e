..
   ============================================================================
   partition_view_trace.rst  Partition view read against flat timing
   ============================================================================

===================================
Partition view against flat timing
===================================

1 Run
=====

This record traces the pin groups at which ``make part-compare`` failed on
release 1.1 (release_1_1, Section 3.2) to their causes. The runs of Sections
2 and 3 used the release 1.1 databases of both levels, read in ``sta`` as
the comparison reads them, and compared worst paths through single pins of
the copies (``report_checks`` and ``report_dcalc``, flat and with the view).
Section 4 rebuilds both levels at commit bec9c92, which changed the view
writer and the top's SDC, and was reverted after it. Views were written from
the routed partition with the writer of each commit named, one corner to a
session. Differences are view minus flat, in ps: positive is optimistic.

At release 1.1 the failing groups were these.

=====================  ===============  ===============  =======================================
Group and check        SS               FF               Pin
=====================  ===============  ===============  =======================================
``idx_data`` setup     -37.4            -16.6            ``u_part_w3/idx_data[18]``
``idx_data`` hold      +30.2            +15.7            ``u_part_w4`` (SS), ``u_part_w3`` (FF)
``didx_valid`` setup   +22.6            +28.2            ``u_part_e4/didx_valid``
``didx_valid`` hold    within 5         -7.6             ``u_part_e4/didx_valid``
``seq_data`` setup     +7.0             +9.1             ``u_part_e2/seq_data[8]``
``didx_data`` setup    -7.1             within 5         ``didx_data[1]``, ``[14]``, all copies
=====================  ===============  ===============  =======================================

2 Causes
========

2.1 Output tables timed at a stale load
---------------------------------------

The writer times each output at seven loads by ``set_load`` on the port.
OpenSTA reduces a net's parasitics once, at the first timing, and a later
``set_load`` does not renew the reduced model. At ``didx_valid``, whose
buffer drives 10.06 fF of wire inside the partition, the load dropped out of
the delay up to 10 fF (slack at the port with 0 ps on clk, SS):

::

   load (fF)            0       2.5     5       10      20      40
   release 1.1 writer   888.93  888.93  888.93  888.93  866.19  812.75
   SPEF read again      888.93  880.81  872.90  857.52  827.29  768.23

The template from ``write_timing_model`` also gives every output pin the
capacitance of the wire behind it, and the reader adds a driver pin's
capacitance to its load, so that the wire was counted twice. The writer of
bec9c92 reads the parasitics again after every load and writes output pins
with no capacitance.

2.2 Scan outputs held low only in the flat netlist
--------------------------------------------------

A partition's ``scan_out`` is the end of its chain gated by ``scan_en``, so
it is low in ``func``. The hub flops that the top's chains join behind it
have setup arcs conditioned on ``SI``. Flat timing reads ``SI`` low and
takes the arc of that value; with the view ``SI`` is unknown and the worse
arc is taken (``u_hub.didx_data_out[1]``, falling data at SS):

::

   flat: SI 0, when (!SE * !SI)   Check = 20.22
   view: SI X, the worse arc      Check = 25.68

bec9c92 holds the copies' ``scan_out`` pins low in the top's ``func`` SDC.
The difference was pessimistic only.

2.3 Port buffers inside the partition
-------------------------------------

Six of the partition's port buffers stand far from their pins, against
1.4 to 2.4 um at the other ports read:

===================  ==============  ========================
Port                 Buffer          Distance to the pin (um)
===================  ==============  ========================
``idx_data[18]``     ``input141``    81.1
``idx_data[4]``      ``input156``    41.2
``idx_data[26]``     ``input150``    36.4
``idx_data[29]``     ``input153``    35.8
``idx_data[27]``     ``input151``    35.1
``didx_valid``       ``output273``   79.4
===================  ==============  ========================

Twelve more input buffers stand 35 to 37 um from their pins (ten of
``idx_data``, ``idx_engine`` and ``didx_grant``) and that of ``test_mode``
31 um, but their pins agreed within 5 ps. Every other port's first cell,
``clk``'s aside, is within 15 um of its pin. Each of these buffers sits beside the port register that
it feeds or is fed by (``u_port.idx_data_q[18]`` 0.5 um from ``input141``),
and the placer put those registers away from the pins.

The view lumps the wire behind such a pin into the pin's capacitance
(22.2 fF at ``idx_data[18]``). Flat timing sees its resistance, which
shields the driver. At the hub's inverter that drives ``idx_data[18]`` of
``u_part_w1`` among its loads (SS, falling output):

::

   flat: Pi model C2=4.41 Rpi=1.87 C1=21.77, Ceff=11.57   Delay = 26.52   Driver waveform slew = 73.27
   view: Pi model C2=1.61 Rpi=0.45 C1=24.57, Ceff=20.19   Delay = 36.35   Driver waveform slew = 71.82

Each stage of the ``idx_data[18]`` chain that drives a copy's pin is 7 to
11 ps slower with the view, and the path to ``u_part_w3`` passes four such
stages. As a trial, the input pins were given the effective capacitance of
a BUFx4 reference driver on the partition's own wire (10.9 fF rising for
22.2 fF). The hub's inverter then read 28.2 ps, as flat, but its slew fell
from 73.3 to 44.0 ps, the stages behind it sped up, and ``idx_data``
turned to +69.3 ps for setup and -57.0 ps for hold. A single lumped
capacitance gives either the delay or the slew of a shielded load, not
both, so the trial was not kept. At ``didx_valid`` the wire lies in front
of the pin, inside the view's tables, and the top's wire behind it: the
slew degrades over both, which a table at the pin cannot reproduce
(+9.8 ps for hold at ``u_part_e4`` at SS with the bec9c92 writer).

2.4 A long wire outside a near buffer
-------------------------------------

``seq_data[8]`` of ``u_part_e2`` has its buffer 5.2 um from the pin and
27 fF of the top's wire behind it. Its slew at the next gate is 166.8 ps
flat and 150.6 ps with the view at FF, which makes that gate 3.7 ps faster.
It is the split of the slew at the pin of Section 2.3, with a short wire
inside, and a buffer at the pin does not remove it.

3 Views at the release 1.1 databases
====================================

The views of bec9c92 (a) and, as a scratch trial outside the flow, the same
views of a partition whose six buffers of Section 2.3 had been moved beside
their pins (b) were compared at the release 1.1 databases. For (b) the six
buffers were placed 1.2 to 2.8 um from their pins with every other cell
locked, the 12 nets on them were routed again (0 violations), and the
partition was extracted again. That layout was neither signed off nor kept,
and its script is not in the repository. The worst setup / hold
differences follow.

===============  =================  =================  =================  =================
Run              func, SS           func, FF           shift, SS          shift, FF
===============  =================  =================  =================  =================
release 1.1      5 groups fail      5 groups fail      4 groups fail      5 groups fail
(a) bec9c92      3 fail: -37.4 /    4 fail: -16.6 /    3 fail, as func    4 fail, as func
                 +30.2              +15.7
(b) buffers at   PASS: 3.6 / 4.7    1 fails:           PASS: 3.6 / 4.7    1 fails, as func
the pins                            ``seq_data[8]``
                                    +6.2 setup
===============  =================  =================  =================  =================

In (a) the failing groups are ``idx_data`` (Section 2.3), ``didx_valid``
(+9.8 ps hold at SS, +10.6 ps setup at FF) and ``seq_data`` at FF
(+6.2 ps). ``didx_valid`` setup fell from +22.6 / +28.2 ps to +2.9 /
+10.6 ps and ``didx_data`` came within 5 ps. The top's view written with
the bec9c92 writer agreed with flat timing within 2.0 ps at SS and 1.3 ps
at FF (``make lib-compare``, all four runs).

4 Top rebuilt from the bec9c92 views
====================================

``make signoff`` ran in a fresh clone of bec9c92 with an empty build folder
from 13:26 to 15:18 UTC, with 8 threads for the partition and 10 for the
top, and exited with status 2. The partition's final database has the
SHA-256 of releases 1.0 and 1.1 (``27cb62c1...``), so its sign-off (PASS,
28 checks) and figures are those of release_1_1. The top was rebuilt from
placement on.

=========================  ====================================================
Step                       Result at bec9c92
=========================  ====================================================
Top sign-off               SIGNOFF FAIL on ``record`` alone (28 checks passed):
                           ``exceptions: 9, recorded as 8``, the case analysis
                           on the copies' ``scan_out`` pins; setup +43.7 ps,
                           hold +7.7 ps, 107.99 mW, cell area 2,117 um2
Flat timing                func setup +40.5 ps, hold +29.3 / +6.2 ps (SS / FF)
Clock slew, top            56.7 / 56.4 ps (limit 60)
Clock balance              SS 20.3 ps, FF 31.9 ps: FAIL against 30 ps
Scan shift, SLVT, resets   16 of 16 chains; 5.76%; 0 failures
``make part-compare``      FAIL: ``idx_data`` -35.2 / +29.3 ps (SS), -17.3 /
                           +16.1 ps (FF); ``seq_data[8]`` +5.1 ps setup at FF
``make lib-compare``       PASS, 2.0 / 1.3 ps in both modes (SS / FF)
=========================  ====================================================

The clock balance is set at the clock tree stage on estimated wires, 20 ps
early, for the shift of 16 ps (SS) and 23 ps (FF) that the second top route
read between estimated and extracted wires. In this rebuild the hub
registers' mean latency on the routed top came out 16.4 ps (SS) and 11.6 ps
(FF) later than in release 1.1, while the partitions' pins moved by less
than 5 ps, so ``u_part_w4``, the earliest copy in both builds, fell outside
the limit at FF:

::

   release 1.1:  hub registers mean 379.6   u_part_w4 total 358.1   -21.6
   bec9c92:      hub registers mean 391.2   u_part_w4 total 359.3   -31.9

The rebuild therefore misses a target that release 1.1 met, and the flow
changes of bec9c92 were reverted on the main branch. ``runs/signoff.csv``
was not renewed. The partition comparison at the rebuilt top fails only at
the six ports of Section 2.3 and, by 0.1 ps, at ``seq_data[8]``.

5 Open
======

The partition view agrees within 5 ps only when the partition's port
buffers stand at their pins. That is a change of the partition's layout:
its placement must put every port buffer beside its pin. The next rebuild
of both levels needs, with it, the writer and SDC changes of bec9c92 and a
clock balance that holds at both corners on the routed top, since the
balance set before routing drifted by up to 16 ps between two builds.
``seq_data[8]`` at FF (+5.1 to +6.2 ps setup, Section 2.4) would remain.

The top's own paths under the coupling estimate
===============================================

Release 1.5 cures the top's own misses under the coupling estimate on release 1.4's partition. This
record gives every layout of that work (runs 108 to 113 of "Layout runs"). The diagnosis and the
fixes are derived in "Specification of tipperary-cst", section Coupling, part The top's own paths.
The partition is release 1.4's (layout run 100) throughout, and its DEF, netlist, LEF and SPEF keep
their checksums. Every run starts from release 1.4's placement, whose database the flow rebuilds
byte for byte. The estimate's figures come from the open router's extraction of each final DEF,
which gives the sign-off command's SPEF, timed by ``checks/coupling.tcl`` as ``make coupling``
runs it, in mode func at SS and FF. Slack is in ps, failing endpoints in brackets, hold from the
inputs as timed and with the credit.

Release 1.4, the start
----------------------

==============  ============  ======================  ======================
Layout          Setup at SS   Hold at SS              Hold at FF
==============  ============  ======================  ======================
1.4, run 106    -42.0 (21)    -114.6 / -36.8 (409)    -85.8 / -25.9 (1,377)
==============  ============  ======================  ======================

``make coupling-groups`` splits the hold misses by capture branch, and ``make census-setup-paths``
times the FIFO reads in both releases' databases. The plan gives both.

Runs
----

=====  ====================================================  ===========  ==============  ==============  ===========
Run    Change                                                Setup at SS  Hold at SS      Hold at FF      Buffers
                                                                                                          (cap 8,210)
=====  ====================================================  ===========  ==============  ==============  ===========
108    the request entry's 12 clock gates hung on the net    -30.4 (8)    -125.9 / -35.5  -90.6 / -28.7   not counted
       above their leaf buffer, 5 leaf buffers taken out;                 (413)           (1,302)
       repair as in 1.4
109    the gates behind buffers of their own, fed one trunk  -20.8 (10)   -91.7 / -10.3   -70.3 / -14.1   8,018
       stage up, gates and leaf buffers in SLVT; repair                   (15)            (27)
       with the estimate sessions' reference pins and
       credits, the top's own late paths sized and
       buffered, their hold padded
110    109 with the repair in sessions of one corner each,   +20.4        -94.6 / +10.1   -66.9 / +4.4    9,860
       FF then SS, two passes on fresh extractions, nominal
       hold padded first
111    109 with both corners in each session, two passes on  -19.0 (11)   -72.1 / above   -59.2 / +5.0    8,394
       fresh extractions                                                  +20
112    111 with 2 ps of hold in hand, nominal hold padded    +21.3        -73.6 / +17.9   -61.8 / +2.1    8,120
       to 17 ps in the second pass, the response ready
       inputs' shared nets kept free of hold cells; the
       candidate of 1.5
=====  ====================================================  ===========  ==============  ==============  ===========

Run 108 gained 1.3 ps at SS and lost 2.8 ps at FF. The gates now hung on a net of six to eight
loads, whose slow edge cost the ingress gate 20.8 ps at SS, and the reference pin at FF moved onto
an ownership register, which had moved with the ingress ones.

Run 109 kept a buffer of the trunk's size right ahead of each gate and fed it one stage up. Before
the repair the estimate improved at SS to -16.8 ps with the credit (349 ends), and stayed at -27.0
ps at FF (1,292 ends): on this layout the reference pin at FF sits in the other half of the tree.
The placed stages padded far less hold: 403 hold buffers after the clock tree against 1,417 in 1.4,
and 1,136 after global routing against 1,919. The repair then left 15 ends at SS and 27 at FF. They
missed because the repair times the nets that it changes on its own estimates, without the
coupling that the estimate drops from early paths. Setup missed on the FIFO pointers' updates,
since the final stage put a hold cell on ``sc3_rsp_ready`` ahead of their fanout.

Run 110 took each corner's reference pins and credit exactly, in one session at FF and one at SS.
It met the estimate, but the FF session's 1,464 hold cells broke setup at SS, which it could not
see, and the SS session then bought 1,326 setup buffers: 9,860 in all, over the cap.

Run 111 went back to sessions of both corners and added a second pass on a fresh extraction. The
second pass closed the first pass's misses (22 ends at SS and 32 at FF), and its layout met the
estimate (+20.0 ps of setup, +4.5 ps of hold at FF). Then the final stage's routed repair padded
nominal hold on ``sc3_rsp_ready``'s net, which the FIFO read pointers share, and setup fell to
-19.0 ps. Its sign-off run, stopped before the DRC, gave the top's cells 12.13 mW on the workload at
TT, against 11.97 mW in release 1.4.

Run 112 keeps those nets free of hold cells in both repairs after routing, pads nominal hold to the
final stage's 17 ps in the second pass, so that the final stage has next to nothing to add, and
keeps 2 ps of hold in hand, where 5 ps had padded 180 more cells. Its buffers by kind: 3,712
repeaters, 918 electrical repair, 59 setup repair and 3,431 hold, against 3,989, 577, 48 and 2,342
in 1.4.

The release run
---------------

Run 113 is the release run of 1.5, ``make signoff SIGNOFF_FLAGS=--release THREADS=6
FLOW_THREADS=6`` from a clean clone of 9047d6e beside the project's checkout, with an empty build
folder (77 minutes, exit 0). It rebuilt the partition of run 100 and the top of run 112 to the same
DEFs. Every stage record of the partition equals run 100's but that of ``5_4_coupling``, whose
input SPEF differs in its date line alone; the stage's database and every later record are the
same. Both levels end SIGNOFF PASS under the release bars (29 and 30 checks), the own checks pass
with nothing open, and the view checks pass 10 of 10 on each level. The top's sign-off reads +143.3
ps of setup at SS and +17.1 ps of hold at FF, and 167.4 mW for the unit on the workload at TT. Its
port registers lie within 35.0 ps of the mean arrival at SS, against the limit of 55.6 ps, the
earliest now an ingress register (``g_ingress[2].u_ingress.skid_flit[187]``). The partitions'
request inputs meet their 20 ps minimum budget by 19.6 ps at FF in the flat run (1.4: 17.8 ps).

Open
----

The repair's sessions time the nets that they change on estimates without coupling, so each pass
leaves a few misses for the next, and two passes are the flow. The repair reads the slow corner's
hold on the safe side (see the plan), which pads some ends that the check passes.

==============================================
P3: clock tree and global route, first attempt
==============================================

The placement of run P2 was taken through the clock tree, timing repair and
global route with the hooks ``flow/cts.tcl`` and ``flow/post_cts.tcl``
(SRAM clock pins taken off the tree and hung on a nearby register's leaf net
after it, clock wires estimated on M5, LVT clock buffers, the functional SDC
read again against the built tree, setup and hold repair at both corners).
Detailed routing was started and stopped after two of its optimization
iterations, so no routed database exists. Timing below is the functional
mode as sign-off reads it (scan controls held low), SS for setup and FF for
hold, from a session of our own; the CTS column uses placement parasitics,
the global-route column a global route of our own session.

===========================  ====================  ====================
figure                       clock tree + repair   global route
===========================  ====================  ====================
WNS setup, SS (ps)           -4.5                  -50.5
TNS setup, SS (ns)           -0.02                 -0.28
worst hold, FF (ps)          +8.5                  +7.5
clock insertion, SS (ps)     313 to 515, mean 400  mean 418
skew at SS (ps)              202                   not read
u_xbar worst setup (ps)      +4.2 (X2)             -1.1 (X4 into a lane)
act_tready (ps)              +196.0                +192.6
overflow                     not run               0 on every layer
standard cells               76,913                77,345
SLVT share                   12.7%                 13.1%
===========================  ====================  ====================

Global route usage: M2 31.3%, M3 27.1%, M4 22.5%, M5 6.6%, M6 10.6%,
M7 1.0%, total 17.6%. Detailed routing reported 28,058 violations after its
first pass and 5,939 after the first optimization iteration
(``[INFO DRT-0199] Number of violations = 5939.``); each iteration took 21 to
28 minutes on 8 threads and peaked at 28.8 GB.

Diagnosis. The tree is far from the plan: about 400 ps of insertion against
the 200 to 250 ps aimed at, and 202 ps of skew. The tree builder put the 96
clock gates on a tree of their own ("Clock net clk for macros has 96 sinks")
and padded the ungated register tree with 42 delay buffers to match
("[INFO CTS-0036] inserted 42 delay buffers"). That skew between gated and
ungated branches cost 10,717 hold buffers, most of them in front of scan
inputs and 563 on the SRAM write-side pins. Port registers spread over about
76 ps at SS, against the aim of 30 ps. act_tready passes against the mean
clock arrival, which sign-off uses, but its flop is clocked 422 ps late.

The flow's own worst paths (about -100 ps) are scan_en into reg_clk flops'
SE pins: with scan_en left free in the flow, its input delay counts from the
mean arrival of clk, which adds about 425 ps of latency against the
crossing bound of 833 ps. Sign-off's functional mode holds scan_en low, so
these paths are not real there, but they steer the flow's repair.

Next. A clock structure of our own (a spine with local trees, the clock
gates placed into it, port registers balanced), a flow-only treatment of
scan_en that does not meet the crossing bound, then detailed routing.

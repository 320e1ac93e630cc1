005: fabric reset into the compute domain
=========================================

In run 004 the top missed by 1.91 ns on one path, from the port ``hresetn``
to the first stage of the bridge's fabric reset synchronizer
(``u_bridge.u_fabric_reset``), and synthesis reported the whole clock missed
by 1.52 ns on the same path.

Cause
-----

``hresetn`` is timed against ``hclk`` with the AHB-Lite input delay of 9 ns,
which the hclk side needs. The same port feeds the clk-domain synchronizer
directly, so that path is a crossing, and its bound of 7.52 ns counts from
the hclk edge with the 9 ns outside the block included::

    9.000   9.000 ^ input external delay
    ...     9.133 ^ u_bridge.u_fabric_reset.stage1$_DFF_PP0_/D
    7.520   7.520   max_delay
           -1.914   slack (VIOLATED)

No bound of 7.52 ns or less can hold it while the port keeps its budget.
Synthesis then relaxes the whole clock by the miss, so every other clk path
is built for about 9 ns: in run 004 the trace read path missed by 1.07 ns
and the CORDIC by up to 3.1 ns in one synthesis.

Effect
------

To measure the design without this path, the same RTL went through the same
flow with one added exception, ``set_false_path -from hresetn -to clk``, in
a copy of the constraints outside the repository:

=====================================  ==========  ==========  ==========
Figure                                 Run 004     Path out    Path out,
                                                               high effort
=====================================  ==========  ==========  ==========
Synthesis estimate against 7.52 ns     -1.52       +0.12       +0.04
Placed setup WNS, slow (ns)            -1.914      -0.104      +0.172
Placed setup TNS (ns)                  -5.521      -0.104      0.000
Worst clk path                         trace read  trace read  CORDIC
Top cell area, placed (um2)            422,300     418,900     416,400
Global-route edges over                17          0           0
=====================================  ==========  ==========  ==========

With the path out the top meets the placement goal of -0.376 ns, and
synthesis at high effort adds 0.28 ns.

Fix
---

The constraints are right and the RTL has to change. We propose that the
hclk side registers ``hresetn`` in a plain flop without a reset and that
the bridge's synchronizer takes that flop's output. The crossing then
starts at an hclk register, inside the same bound as the others, and the
fabric reset reaches the compute side one hclk cycle later, which the
specification's 100 ns reset length covers. An asynchronous reset on that
flop would bring the port back through its clear arc.

Not checked
-----------

The proposed RTL change was not made or simulated here. The experiment's
exception is not in the repository.

Scan reset from the ports
=========================

In shift mode (``test_mode`` and ``scan_en`` high, both clocks at 25 MHz) the reset synchronizers are
bypassed, and ``rst_n`` and ``presetn`` reach the flops straight from their ports (Aegirine-EQ
specification, sections Resets and Modes). ``make check-scan`` now drives both resets in that mode,
in the same script and bench as the shift itself.

How the check works
-------------------

The trace that walks each chain from ``scan_in`` to ``scan_out`` also classifies the ``RESET_B`` and
``SET_B`` pins of every flop by the combinational cone behind the pin. A pin is either tied high or
driven from a reset port, through buffers or through the bypass logic, where ``test_mode`` and the
synchronizer's last stage also appear. In the RTL every ``clk`` flop takes ``core_rst_n`` and every
``pclk`` flop takes ``apb_rst_n`` or ``presetn``, and test mode makes both of them the ports. A driven
pin on chains 0 to 7 is therefore expected from ``rst_n`` and one on chain 8 from ``presetn``.

Synthesis names each flop after the cell that it inferred (``$_DFF_PN0_``, ``$_DFFE_PN0P_`` and so
on), and the trace keeps that name as the intent. A flop named with an asynchronous reset is expected
to reset even when its pin is tied high, so a reset lost in the layout is still checked. Each pin that
disagrees with its domain or its name is listed and fails the check. The simulation still runs, so
that the same flop is also seen failing in the chains.

The bench then runs these steps:

1. It fills every chain with ones.
2. It stops both clocks low, holds ``rst_n`` low for 200 ns (the minimum reset length of the
   Aegirine-EQ interface, section Resets), releases it and waits one period.
3. It shifts every chain out while shifting ones in. A flop that the reset drives must read its reset
   value (0 for ``RESET_B``, 1 for ``SET_B``), and every other flop must read the one it held.
4. It repeats steps 2 and 3 with ``presetn`` alone and then with both resets.
5. It shifts the pseudo-random pattern through every chain as before.

The clocks are stopped during each reset because, with ``scan_en`` high, a running clock shifts the
zeros of the reset flops into the flops behind them, and the kept ones could no longer be checked. No
edge is needed in test mode, since no synchronizer or handshake lies on a reset's path there (shift
column of the minimum reset length table). Each reset alone also shows that it leaves the other
domain untouched.

Results
-------

The check was run on release 1.5's netlists, the build of commit 77a0e4b, with ``RELEASE`` standing
for that build folder:

.. code-block:: text

   make check-scan SCAN_NETLIST=$RELEASE/flow/results/ihp-sg13g2/aegirine_eq/closure/6_final.v
   make check-scan SCAN_NETLIST=$RELEASE/flow/results/ihp-sg13g2/aegirine_eq/eco_repair/6_final.v

The second is the second revision's netlist, which ``make signoff-eco`` hands to the same target. On
the first revision the check reports:

.. code-block:: text

   Scan shift: 4937 scan flops on nine chains
   Scan shift: chain lengths 611,611,610,611,611,610,611,610,52
   Scan reset: 13 flops of the presetn domain with RESET_B, reset value 0
   Scan reset: 383 flops of the rst_n domain with RESET_B, reset value 0
   Scan reset: every reset pin is driven from its domain's port or tied high as its name says
   scan: chain 8 after rst_n, 52 flops read, 0 at their reset value, 0 mismatches
   scan: chain 7 after rst_n, 610 flops read, 123 at their reset value, 0 mismatches
   scan: chain 8 after presetn, 52 flops read, 13 at their reset value, 0 mismatches
   scan: chain 7 after presetn, 610 flops read, 0 at their reset value, 0 mismatches
   SCAN PASS
   Scan shift: passed, reset from rst_n, presetn and both, and shift

For the fault test, one flop's ``RESET_B`` in a copy of the first revision's netlist was moved onto a
tie-high net (``u_regs.acknowledge$_DFFE_PN0P_``, chain 3, position 312). The check fails at that
flop in the trace and in both resets that include ``rst_n``:

.. code-block:: text

   Scan reset: 1 reset pins disagree with their domain or name
       MISMATCH 3 312 u_regs.acknowledge$_DFFE_PN0P_ RESET_B tied high against its name
   error: chain 3 position 312 after rst_n: scan_out 1, expected 0 (reset value)
   error: chain 3 position 312 after rst_n and presetn: scan_out 1, expected 0 (reset value)
   SCAN FAIL: 2 of 36 chain reads
   Scan reset: chain 3 position 312 is u_regs.acknowledge$_DFFE_PN0P_
   Scan shift: FAIL see build/checks/scan/shift.log

A second copy, in which the ``rst_n`` input of the bypass logic was moved onto the same tie-high net,
failed with 381 listed pins and every ``rst_n`` reset flop reading one, except the two stages of
``u_core_reset_sync``, which take the port directly. That run was made before the last change to the
script's summary lines, which added the flop names to a failing read and changed no result.

============================  =====  ==========  ============  ======  ========
netlist                       flops  ``rst_n``   ``presetn``   result  time (s)
============================  =====  ==========  ============  ======  ========
first revision                4937   383         13            pass    92
second revision               4940   385         13            pass    102
one ``RESET_B`` tied high     4937   383         13            fail    95
bypass input tied high        4937   383         13            fail    94
============================  =====  ==========  ============  ======  ========

The times include the trace and the Verilator build on three threads. The simulation itself takes
150 us of simulated time and less than 0.1 s.

Not checked
-----------

No flop of either netlist has a ``SET_B`` pin. The 12 flops that reset to one in the RTL
(``$_DFFE_PN1P_``) are ``RESET_B`` flops with inverted data, so they read 0 in the chain, and the
``SET_B`` branch of the trace and the bench has not run.

The intent comes from the names in the netlist, not from the RTL. A reset that synthesis itself
dropped, with the flop named as one without a reset, would not be found. The 4,541 flops of the first revision without
a reset are checked only to keep a one, since the chains are filled with ones alone.

The simulation has no delays and is two-state, so the recovery and removal of the reset release at
shift speed, glitches of the bypass logic and an unknown from an open reset pin are not seen. A reset
asserted while the clocks run in shift mode, a change of ``test_mode`` during reset and the resets in
the func mode through their synchronizers are not part of this check.

Loader tap write proof
======================

The mutant check leaves one survivor in ``eq_loader``: ``head_valid`` stuck at 1
in ``tap_write <= head_valid & (beat < 8'd8)``. The mutant requests a tap write
in every cycle where no beat waits and the beat count is below 8, so its
``tap_write`` differs from the loader's and the extra writes reach the tap
memory's pins. ``make mutant-proof-loader`` proves, under the assumptions
below, that the loader's other outputs are the same in every cycle from reset,
and that a reader of the halves that the current load has written sees the
same tap fields. That the engine reads no other half is argued from the RTL
and not proved (see Limits).

Proof
-----

``tb/formal/loader_tap_write.sh`` copies ``rtl/eq_loader.sv`` to
``build/formal/loader_tap_write/proof/eq_loader_mutant.sv`` with the one
expression changed, and fails if the expression is not found exactly once. The
miter ``tb/formal/loader_tap_write.sv`` drives the loader and the copy from the
same free inputs. Each copy writes a model of the 64-bit tap memory word at one
free constant address with the half that ``tap_high`` selects, as the
``u_tap_mem`` port of ``aegirine_eq`` does when ``tap_write`` meets
``tap_grant``. Both words start with the same unknown content. The clock gates
are kept (``multiclock on``), so one formal step is one clock phase.

The following are proved in every step:

=====================================  ================================================
check                                  condition
=====================================  ================================================
``smp_ready``, ``load_done``,          equal in every cycle
``smp_write``
``smp_addr``, ``write_data``           equal while ``smp_write`` is high
tap writes                             every write of the loader is made by the copy in
                                       the same cycle, with the same address, half and
                                       data
tap memory word                        equal in the bits that reach a field, in each
                                       half that the current load has written
=====================================  ================================================

The bits that reach a field are bits 57:48, 41:32, 25:16 and 9:0 of tap words
0 to 2 (h0 to h5) and bits 11:8 and 2:0 of word 3 (code and shift). The other
bits of word 3 are captured by ``tap_fields`` in ``eq_trellis`` but feed no
logic. A half counts as written once the loader writes it after the latest
``load_start`` or reset, since the engine reads only bursts of enabled slots
and the load before writes all eight tap beats of each.

The induction needs invariants of the loader's own state (beat count, buffer
occupancy and the beats still owed against the beats taken), which the miter
asserts on internal signals bound with ``connect`` after ``flatten``. They are
proved along with the checks, and ``check -assert`` fails the run if any of
them is left undriven.

Assumptions
-----------

=========================================  ==============================================
assumption                                 reason
=========================================  ==============================================
inputs change only on a rising edge        they come from ``clk`` flops in the block or
                                           from a stream source on ``clk``
reset starts low, asserts in any phase,    Resets in the interface description
releases on a rising edge
``scan_en`` low                            static in functional use
``load_start`` only outside a load         the scheduler raises it for one cycle from
                                           IDLE, which it reaches again only after
                                           ``load_done``
``slot_mask`` changes only with            the scheduler writes both at the same edge
``load_start``
``slot_mask`` not zero at ``load_start``   a start with ``slot_mask = 0`` is refused and
                                           the reset value is ``0xF``
``tap_grant`` high from ``load_start`` to  ``tap_rd`` is raised only inside a burst, and
``load_done``                              the scheduler starts bursts only in RUN
copies power up in the same state          the flops without reset start unknown but
                                           alike, as in one chip
=========================================  ==============================================

The stream rule that ``smp_valid`` holds with stable data is not assumed, and
``tap_grant`` and ``smp_grant`` are free in every other cycle.

Results
-------

Both targets were run with Yosys 0.69 and ``smtbmc z3`` (``make mutant-proof-loader`` and
``make mutant-proof-loader-demo``), with at most two solver processes, base case
and induction.

=============================  ===================================  =========  ======
target                         task                                 result     time
=============================  ===================================  =========  ======
``mutant-proof-loader``        reach (cover, depth 30)              PASS       2 s
``mutant-proof-loader``        proof (k-induction, depth 8)         PASS       13 s
``mutant-proof-loader-demo``   demo (BMC, depth 14)                 FAIL       2 s
=============================  ===================================  =========  ======

The proof ends with these lines::

    SBY  8:15:29 [build/formal/loader_tap_write/proof/proof] summary: successful proof by k-induction.
    loader proof: sby task proof ended PASS after 12 s
    PROVED: eq_loader with head_valid stuck at 1 in tap_write gives the same loader outputs as eq_loader, and the same tap fields in every half of the current load

The reach task covers the mutant's extra write inside a load, on a half that is
compared, at step 9, so the assumptions leave the mutated behaviour reachable.
The demo copies the loader with ``tap_high <= 1'b0`` and must give a
counterexample::

    summary:   failed assertion loader_tap_write._witness_.check_assert_loader_tap_write_sv_309_554 at loader_tap_write.sv:309.5-309.49 step 9
    loader proof: demo gave a counterexample as it must, trace in build/formal/loader_tap_write/demo/demo/engine_0

Limits
------

The first demo mutant, ``head_valid & 1'b1``, writes sample beats into the tap
memory, but its first such write comes about 13 cycles (26 steps) after reset and BMC passed only
step 19 in the 1,200 s limit, so it was replaced by the ``tap_high`` mutant.
The demo fails on the equal-half check of the tap writes, not on the memory
word. A first run with ``abc pdr`` and no invariants was still undecided after
20 minutes. The argument that the engine reads only halves of the current load,
and that ``tap_rd`` is low in LOAD, rests on reading ``eq_scheduler`` and
``eq_trellis`` and is not proved here. The bench was not run.

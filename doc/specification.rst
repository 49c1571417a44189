Aegirine-EQ specification
=========================

Aegirine-EQ is the receive equalizer of an EGPRS modem. It holds one four-slot
radio block of 8-PSK bursts, equalizes each burst with a max-log soft-in
soft-out trellis, and trades 6-bit soft bit values with the channel decoder
for up to six iterations. The trellis is defined first with 8 states and then
as the set-partitioned 4-state variant that the block is built with
(``STATES = 4``, see Four-state variant). This document defines the function bit
exactly, so that you can write a model or a testbench from it without the RTL.
The ports, stream formats and registers are defined in the Aegirine-EQ
interface document. The second revision of the block adds the a-priori weight
(see A-priori weight), and everything else in this document holds for both
revisions.

Radio block and bursts
----------------------

A radio block has up to four slots, and each slot has four bursts, one a TDMA
frame. The 16 burst positions are numbered ``b = 4 * slot + frame``. The slot
mask register selects which slots are present.

A burst has 148 symbols, numbered ``n = 0`` to ``147``:

===========  ==========  ===========================================
symbols      kind        value
===========  ==========  ===========================================
0 to 2       tail        symbol 0
3 to 60      data        data symbols 0 to 57
61 to 86     training    from the training sequence code (see below)
87 to 144    data        data symbols 58 to 115
145 to 147   tail        symbol 0
===========  ==========  ===========================================

Symbol positions outside 0 to 147 are treated as known symbols of value 0
wherever a formula reaches them. Tail, training and outside positions are
called known symbols.

A burst carries 116 data symbols and 348 coded bits. Data symbol ``j`` holds
the bits with burst-order index ``v = 3 * j + i`` for ``i = 0, 1, 2``.

Constellation and bit mapping
-----------------------------

Symbol ``m`` (0 to 7) is the point ``x_m = exp(j * pi * m / 4)``. The three
bits ``(b0, b1, b2)`` of a symbol map to ``m`` as follows (Gray mapping of
EGPRS 8-PSK):

======  ======  ======  ======  ======  ======  ======  ======
m = 0   m = 1   m = 2   m = 3   m = 4   m = 5   m = 6   m = 7
======  ======  ======  ======  ======  ======  ======  ======
1 1 1   0 1 1   0 1 0   0 0 0   0 0 1   1 0 1   1 0 0   1 1 0
======  ======  ======  ======  ======  ======  ======  ======

The training sequence code ``tsc`` (0 to 7) selects one of the following 26-bit
sequences, sent first bit first on symbols 61 to 86. As in 3GPP TS 45.002
(normal burst, 8PSK training sequences), a training bit of 0 is sent as the
bits (1, 1, 1) and a bit of 1 as (0, 0, 1), so a bit of 0 is symbol 0 and a
bit of 1 is symbol 4. Every known symbol is therefore 0 or 4,
and the engine holds a known symbol as its bit 2 alone. In the four-state
variant, the start state that a known symbol fixes is always state 0.

===  ==========================
tsc  training bits
===  ==========================
0    00100101110000100010010111
1    00101101110111100010110111
2    01000011101110100100001110
3    01000111101101000100011110
4    00011010111001000001101011
5    01001110101100000100111010
6    10100111110110001010011111
7    11101111000100101110111100
===  ==========================

Soft values
-----------

Every soft bit value on the decoder streams and in the memories is a 6-bit two's
complement number ``L``. It is the log-likelihood ratio ``log(P(bit = 0) /
P(bit = 1))`` in the block's scale, so a positive value favours a 0. The block
writes values in the range -31 to 31 only, and reads an input of -32 as -31.
``sat31(x)`` below means ``x`` limited to -31 to 31.

In the first iteration every a-priori value is taken as zero, whatever the
memory holds. A-priori values of known symbols are zero in every iteration.

Fixed-point helpers
-------------------

All arithmetic is on integers. ``x >> k`` is an arithmetic right shift, that is
the floor of ``x / 2**k``. ``sat8(x)`` limits ``x`` to -127 to 127, and
``clip64(x)`` limits it to -64 to 64.

The projection ``proj(a, b, m)`` is the fixed-point value of
``Re((a + j*b) * x_m)``. With ``u = ((a - b) * 181) >> 8`` and
``v = ((a + b) * 181) >> 8``:

=====  =====  =====  =====  =====  =====  =====  =====
m = 0  m = 1  m = 2  m = 3  m = 4  m = 5  m = 6  m = 7
=====  =====  =====  =====  =====  =====  =====  =====
a      u      -b     -v     -a     -u     b      v
=====  =====  =====  =====  =====  =====  =====  =====

The tap product ``P_k[m]``, the fixed-point value of ``h_k * x_m``, has the real
part ``proj(hI_k, hQ_k, m)`` and the imaginary part
``proj(hI_k, hQ_k, (m + 6) mod 8)``.

Channel model and burst parameters
----------------------------------

The front end delivers the derotated, prefiltered received sample ``y[n]`` of
every symbol. The channel is taken as

    ``y[n] = sum over k = 0..5 of h_k * x[n - k] + noise``

with six complex taps ``h0`` to ``h5``. Each burst brings its own taps, a
training sequence code and a scale shift ``S`` (0 to 15), which sets the scale
of the channel term against the soft values. Samples are signed 12-bit I and Q
values, taps signed 10-bit I and Q values, both in the same integer unit.

In the 8-state trellis the state is the previous symbol, so the trellis has
64 branches a step. Taps ``h0`` and ``h1`` enter every branch. Tap ``h2`` is fed
back per survivor from the decision stored for the branch's start state. Taps
``h3`` to ``h5`` are removed by the canceller.

Canceller
---------

For step ``n`` and each ``k`` of 3, 4 and 5, the canceller forms a soft symbol
for position ``q = n - k``:

- a known position gives its symbol ``m`` with weight ``w = 16``,
- a data position with a-priori values ``L0``, ``L1``, ``L2`` gives the hard
  symbol ``m`` of the bits ``bi = 1 if Li < 0 else 0``, with weight
  ``w = min(|L0|, |L1|, |L2|, 16)``.

The interference term of tap ``k`` is ``c_k = ((Re P_k[m] * w) >> 4,
(Im P_k[m] * w) >> 4)``. The canceller output is

    ``y'[n] = sat12(y[n] - c_3 - c_4 - c_5)``

with I and Q each limited to -2048 to 2047. In the first iteration every data
weight is 0, so only known symbols are cancelled.

Branch metric
-------------

For each of the taps ``k = 0, 1, 2`` the correlation with the cancelled sample
is

    ``a_k = yI' * hI_k + yQ' * hQ_k``,  ``b_k = yI' * hQ_k - yQ' * hI_k``

and its scaled, limited form is ``a'_k = sat8(a_k >> S)``,
``b'_k = sat8(b_k >> S)``. The step's correlation terms are

    ``R_k[m] = clip64(proj(a'_k, b'_k, m))`` for ``m = 0..7``.

Once a burst, setup forms the cross terms of the tap pairs ``(0, 1)``,
``(0, 2)`` and ``(1, 2)``. For the pair ``(a, c)``:

    ``gI = hI_a * hI_c + hQ_a * hQ_c``,  ``gQ = hQ_a * hI_c - hI_a * hQ_c``

    ``Q_ac[d] = clip64(proj(sat8(gI >> S), sat8(gQ >> S), d))`` for ``d = 0..7``.

The a-priori term of target state ``t`` at step ``n`` is the sum of the
a-priori values ``Li(n)`` of the bits that are 0 in symbol ``t``:

    ``A_n(t) = sum over i with bit i of t equal to 0 of Li(n)``

The engine registers ``A_n(t)`` for the symbols with two or three zero bits
(2, 3, 4 and 6) one pipeline stage ahead of the branch metric tables, from
the same a-priori values one register earlier. The table stage then holds
only the additions of ``B_n`` and its orientation for the pass.

The branch metric from state ``s`` to state ``t``, with ``p`` the decision
stored for ``s``, is

    ``B_n(s, t) = R_0[t] + R_1[s] - Q_01[(t - s) mod 8] + A_n(t)``

    ``W_n(s, p) = R_2[p] - Q_12[(s - p) mod 8]``

    ``G_n(s, t, p) = B_n(s, t) + W_n(s, p) - Q_02[(t - p) mod 8]``

This is half the Euclidean branch distance, negated, with the terms that are
equal on every branch left out, in the scale set by ``S``. ``B`` is at most 285
in magnitude, ``W`` at most 128 and the ``Q_02`` term at most 64, so every
branch metric lies within -477 to 477. This clip of the channel term is what
keeps the path metrics within the modulo range (see below).

Path metrics and the compare-select
-----------------------------------

Path metrics are 12-bit values modulo 4096. A metric ``x`` is at least ``y``
when ``(x - y) mod 4096`` is below 2048. Every candidate that enters a
compare-select lies within 1908 of every other, so this comparison is exact
and no normalization is needed in the loop. The bound holds because every new
metric is the best old metric, or the forced one, plus a branch metric, so the
metrics of one step lie within 954 of each other, and a candidate adds at most
954 more.

Each compare-select picks the greatest of its eight candidates. A tie goes to
the lower state index.

Forward recursion
-----------------

The forward recursion starts with ``alpha_-1[s] = 0`` and ``d_-1[s] = 0`` for
every state. For ``n = 0`` to ``147``:

    ``cand(s, t) = alpha_n-1[s] + G_n(s, t, d_n-1[s])`` (mod 4096)

- If symbol ``n - 1`` is known, with value ``k``, then ``d_n[t] = k`` for every
  ``t``. This forces every survivor through the known symbol. Step 0 is forced
  to ``k = 0``.
- Otherwise ``d_n[t]`` is the ``s`` of the greatest ``cand(s, t)``.

``alpha_n[t] = cand(d_n[t], t)``. The step's best state is the greatest
``alpha_n[t]``, with ties to the lower index. The forward word stored for step
``n`` holds

- ``F_n[t] = min((best - alpha_n[t]) mod 4096, 511)``, eight 9-bit values,
- ``D_n[s] = d_n-1[s]``, the eight decisions that step ``n`` used.

Backward recursion
------------------

The backward recursion starts with ``beta_147[t] = 0`` for every state. For
``n = 147`` down to ``0`` it reads the forward word of step ``n``:

    ``cand(s, t) = beta_n[t] + G_n(s, t, D_n[s])`` (mod 4096)

- If symbol ``n`` is known, with value ``k``, then ``e_n[s] = k`` for every
  ``s``.
- Otherwise ``e_n[s]`` is the ``t`` of the greatest ``cand(s, t)``.

``beta_n-1[s] = cand(s, e_n[s])``. Because the a-priori values of a step are not
changed until the backward pass has finished with them, ``G_n`` is the same in
both recursions.

Soft output
-----------

For each data symbol ``n`` the backward step forms, from ``beta_n``,

    ``Bn[t] = min((bestb - beta_n[t]) mod 4096, 511)``

where ``bestb`` is the greatest ``beta_n[t]``, and the distance
``dist(t) = F_n[t] + Bn[t]``. The a-posteriori value of bit ``i`` is

    ``P_i = min over t with bit i = 1 of dist(t) - min over t with bit i = 0 of dist(t)``

and the extrinsic value is ``E_i(n) = sat31(P_i - Li(n))``.

Four-state variant
------------------

The parameter ``STATES`` selects the trellis. With ``STATES = 8`` the block
works as described above. With ``STATES = 4`` it is a set-partitioned
reduced-state equalizer with the same throughput, the same memories and the
same soft output format. Everything not named here is unchanged. The block
is built with ``STATES = 4``, which the top sets. The 8-state trellis stays in
the RTL behind the parameter. The engine's unit bench runs both against the
model, and ``make bench8`` runs every testbench run with the top built at
eight states against the model's eight-state cases.

The eight symbols are split into four subsets of two antipodal points, and
``subset(m) = m mod 4``. State ``u`` (0 to 3) at step ``n`` is the subset of
``x[n]``. Each state keeps two survivor symbols: ``sigma[u]``, the symbol
``x[n]`` on its survivor (``u`` or ``u + 4``), and ``pi[u]``, the symbol
``x[n - 1]`` on its survivor. Both enter the branch metric, so taps ``h1`` and
``h2`` are fed back per survivor.

The forward recursion starts with ``alpha_-1[u] = 0``, ``sigma_-1[u] = u``
and ``pi_-1[u] = 0`` for every state. For ``n = 0`` to ``147`` and each symbol
``t``:

    ``cand(u, t) = alpha_n-1[u] + G_n(sigma_n-1[u], t, pi_n-1[u])`` (mod 4096)

``w_n[t]`` is the ``u`` of the greatest ``cand(u, t)``, with a tie to the
lower state. If symbol ``n - 1`` is known, with value ``k``, then
``w_n[t] = subset(k)`` for every ``t``. In both cases
``M_n[t] = cand(w_n[t], t)``.

For each state ``v``, the symbol ``c`` is the greater of ``M_n[v]`` and
``M_n[v + 4]``, with a tie to ``v``. If symbol ``n`` is known, with value
``k``, then state ``subset(k)`` takes ``c = k``. The state's new values are
``alpha_n[v] = M_n[c]``, ``sigma_n[v] = c`` and
``pi_n[v] = sigma_n-1[w_n[c]]``.

The forward word of step ``n`` holds ``F_n[t] = min((best - M_n[t]) mod 4096,
511)`` for the eight symbols, where ``best`` is the greatest ``M_n[t]``, in
the same bits as the 8-state ``F_n``. Bits 95 to 72 hold, for each state ``u``,
``sigma_n-1[u]`` in bits ``72 + 6 * u + 2`` to ``72 + 6 * u`` and
``pi_n-1[u]`` in the three bits above.

The backward recursion starts with ``beta_147[v] = 0``. For ``n = 147`` down
to ``0``, with the survivor symbols of the forward word of step ``n``:

    ``cand(u, t) = beta_n[subset(t)] + G_n(sigma_n-1[u], t, pi_n-1[u])``

``beta_n-1[u]`` is the greatest ``cand(u, t)`` over the eight symbols ``t``,
with a tie to the lower symbol.
If symbol ``n`` is known, with value ``k``, then ``t = k`` for every ``u``.
The soft output of a data symbol uses
``dist(t) = F_n[t] + Bn[subset(t)]``, with ``Bn`` formed from ``beta_n`` as in
the 8-state trellis.

Every state can be reached from every state in one step, so the bound on the
spread of the path metrics is the same as with eight states.

Interleaving
------------

The decoder orders the 1392 coded bits of a slot by the index ``k`` (0 to
1391). Bit ``k`` belongs to frame ``f = k mod 4`` and has the burst-order index
``v = (25 * (k div 4)) mod 348`` in that burst. Because 25 and 348 share no
factor, this is a permutation, and consecutive values of ``k`` are spread
diagonally over the four bursts. The interleave unit evaluates it with
counters: ``v`` steps by 25 modulo 348 for each step of ``k div 4``.

A-priori weight
---------------

The second revision has one more control bit, ``CTRL.apriori_weight``, which
the interface document defines. The first revision works as if it were clear.
With the bit clear, the second revision gives every output in the same cycle
as the first.

With the bit set, from the second iteration on, every a-priori value of a data
symbol is weighted by 3/4, rounded toward zero, where the engine reads it:

    ``Li(n) = trunc(3 * L / 4)``

``L`` is the stored 6-bit value. The weighted value stands for ``Li(n)``
everywhere above, so it enters the soft symbols of the canceller, the
a-priori term ``A_n(t)`` and the extrinsic value ``E_i(n) = sat31(P_i -
Li(n))``. The first iteration is unchanged, since its a-priori values are taken
as zero, and known symbols keep a-priori values of zero. The move reads the
written-back extrinsic triples without the weight.

======  =====  =====  =====  =====  =====  =====  =====
``L``   -32    -31    -3     -1     1      3      31
``Li``  -24    -23    -2     0      0      2      23
======  =====  =====  =====  =====  =====  =====  =====

The weight is applied before a value of -32 is read as -31. Because the intake
stores -32 as -31, only -31 to 31 reach it from the stream, and the weighted
values lie within -23 to 23. The bounds on the branch metric therefore still
hold.

The engine applies the weight at its single registered a-priori read point,
the symbol window of the canceller. For each of the three values of the
entering symbol it forms ``3a`` as ``a + 2a``, adds 3 where ``a`` is negative
and shifts right by two bits. The latched bit selects the result. The read of
-32 as -31 and the zeroing of the first iteration and of known symbols follow,
so the zeroing also gates the weight.

Memories
--------

========================  ================  ====================================================
instance                  macro             content
========================  ================  ====================================================
``u_smp_mem0`` to ``4``   512x32, five      sample ``i`` of burst ``b`` at linear address
                                            ``160 * b + i``, macro ``addr div 512``, word
                                            ``addr mod 512``
``u_tap_mem``             64x64             word ``4 * b + w``: ``w = 0`` taps h0 (bits 31:0)
                                            and h1 (bits 63:32), ``w = 1`` h2 and h3,
                                            ``w = 2`` h4 and h5, ``w = 3`` burst parameters
``u_apr_mem0``, ``1``     512x64, two       bank ``b mod 2``, word ``39 * (b div 2) + v div 9``,
                                            lane ``v mod 9`` in bits ``6 * lane + 5`` to
                                            ``6 * lane``
``u_ext_mem0``, ``1``     512x64, two       bank ``slot mod 2``, word ``256 * (slot div 2) +
                                            k div 10``, lane ``k mod 10``
``u_fwd_mem0``, ``1``     256x48, two       word ``n``: ``F_n[t]`` in bits ``9 * t + 8`` to
                                            ``9 * t`` and ``D_n[s]`` in bits ``72 + 3 * s + 2``
                                            to ``72 + 3 * s`` of the 96-bit pair,
                                            ``u_fwd_mem0`` holding bits 47:0
========================  ================  ====================================================

The a-priori memory holds the decoder's a-priori values in burst order, and
after the backward pass the burst's extrinsic values at the same places.
Word 38 of a burst holds only data symbols 114 and 115. The write-back always
writes bits 53 to 0, and lanes 6 to 8 of word 38 are written as zero. Tap word
``4 * b + 3`` holds burst beat 6 (the parameters) in bits 31 to 0 and beat 7 in
bits 63 to 32, as received. The
extrinsic memory holds each slot's extrinsic values in decoder order.

Processing order
----------------

A burst is processed in four phases:

1. Setup reads the burst's four tap words and forms the tap products and the
   cross terms.
2. The forward recursion takes one step a cycle for 148 steps and writes one
   forward word a step.
3. The backward recursion takes one step a cycle for 148 steps. It forms the
   extrinsic values and writes each a-priori word back with them once its
   three symbols are done, so one masked write every three data steps.
4. When the write-back is done, the interleave unit moves the burst's 348
   values into the extrinsic memory in decoder order, one masked write a
   cycle. The move runs while the array works on the next burst, or with the
   array idle when no burst follows.

Both recursions recompute the canceller output from the samples and a-priori
values, so no per-step sample state is stored.

The scheduler works through the iterations, and in each iteration through the
enabled slots in ascending order, and in each slot through frames 0 to 3. A
slot's iteration ends when the move of its last burst ends. Its 140 extrinsic
words then stream out on ``ext_*``. In every iteration but the last, the
decoder answers with 140 a-priori words for that slot, and the slot's next
iteration starts only when all of them have been written. The decoder sends no
a-priori words after the last iteration, and the block becomes idle when the
last extrinsic beat of the last iteration has been accepted.

``burst_cycles`` is the number of ``clk`` cycles from the start of a slot's
iteration (the first setup of its first burst) to the end of its last move,
divided by four and rounded up. The workload prints the largest value seen as
``FIGURE burst_cycles N``. It must be at most 800.

Priority at every SRAM port is fixed: equalizer reads and writes first, moves
second, stream traffic (sample intake, a-priori intake and extrinsic output)
last. The streams therefore wait, and the recursions never do.

Decoder model
-------------

The testbench stands in for the channel decoder with a simple rule that the
reference model shares. When the last extrinsic beat of a slot has been
accepted, the decoder model waits 400 ``clk`` cycles and then offers that
slot's 140 a-priori beats back to back. A-priori value ``k`` is
``sat31(G * E_k)``, where ``E_k`` is extrinsic value ``k`` of the slot and ``G``
(1 to 8) is the gain of the test case. Lanes that the extrinsic stream drives as
zero are sent as zero. A gain of 8 saturates most values and tests the metric
range at its limit. The decoder model sends nothing after the last iteration.

Clocks and crossings
--------------------

The block has two clocks, and they are asynchronous to each other.

=========  ========  ==========  ==========  ===================  ==========================================
clock      mode      period      frequency   uncertainty          domain
                                             (setup, hold)
=========  ========  ==========  ==========  ===================  ==========================================
``clk``    func      8.547 ns    117 MHz     0.26 ns, 50 ps       everything except the APB side
``pclk``   func      19.23 ns    52 MHz      0.6 ns, 50 ps        APB slave, APB side of the handshake,
                                                                  interrupt synchronizer
``clk``    shift     40 ns       25 MHz      0.26 ns, 50 ps       scan chains 0 to 7
``pclk``   shift     40 ns       25 MHz      0.6 ns, 50 ps        scan chain 8
=========  ========  ==========  ==========  ===================  ==========================================

Either clock may run slower than rated, at any ratio and phase to the other,
because every crossing is a level handshake through two-flop synchronizers. A
reset must then last three cycles of the slower clock and four cycles of each
clock (Minimum reset length). 200 ns covers ``pclk`` at 52 MHz with ``clk`` at
62 MHz or more.

Only register accesses, the interrupt and the resets cross between the two
clocks:

==========================================  ===========  ===============================================
signal                                      direction    method
==========================================  ===========  ===============================================
request                                     to ``clk``   level, two-flop synchronizer
address, write data, write flag             to ``clk``   held flops, read while the request is seen
acknowledge                                 to ``pclk``  level, two-flop synchronizer
read data, error flag                       to ``pclk``  held flops, read while the acknowledge is seen
interrupt level                             to ``pclk``  ``clk`` flop, then two-flop synchronizer
``rst_n`` into the APB side                 to ``pclk``  two-flop synchronizer, assertion and release
``presetn`` into the core side              to ``clk``   two-flop synchronizer, assertion and release
==========================================  ===========  ===============================================

Register access handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

An APB access runs a four-phase handshake:

1. In the setup phase, the APB side loads the address, write data and write
   flag into its held flops and raises the request.
2. The core side sees the request through its synchronizer, performs the
   access in one ``clk`` cycle, loads the read data and the error flag into
   its held flops and raises the acknowledge.
3. The APB side sees the acknowledge through its synchronizer, ends the
   transfer with ``apb_pready`` high and lowers the request.
4. The core side sees the request low and lowers the acknowledge. The APB side
   raises no new request until it has seen the acknowledge low.

The request and the acknowledge are levels that return to zero, not toggles.
A handshake register that a reset clears to zero is therefore seen as idle by
the other side and never as a new request.

The held flops have no synchronizer. They change only while the handshake is
idle, and they are read only after the request or acknowledge that qualifies
them has passed two stages of the receiving clock. Every crossing path is
bounded in the SDC to one period of the receiving clock (``set_max_delay
-ignore_clock_latency``, with its hold check removed), which keeps the held
values settled before they are read.

At the rated clocks an access takes about four to seven ``pclk`` cycles from
its setup phase, depending on the phase of the two clocks. An access that
follows another at once waits up to about five more cycles while the
handshake returns to zero. A slower ``clk`` makes both longer, because about
three ``clk`` cycles of each access are spent on the core side.
Because the held read-data flops have no reset, the APB side drives
``apb_prdata`` as zero for every access that ends with ``apb_pslverr`` high.

Interrupt
~~~~~~~~~

The interrupt level, ``done_pending`` and ``irq_en``, is formed and registered
in the ``clk`` domain. It then passes through a two-flop synchronizer clocked
by ``pclk``, whose last stage drives ``irq``. The pin follows the level two to
three ``pclk`` cycles later. Multi-bit status is never synchronized bit by bit.
You read it through the handshake, which samples it in one ``clk`` cycle.

Resets
------

Each reset asserts asynchronously in its own domain and releases through a
two-flop synchronizer on the second or third edge of its own clock after the
port rises. Where a reset acts on the handshake or the state machine of the
other domain, it passes through a two-flop synchronizer of that domain, for
its assertion as well as its release. Logic in the other domain then changes
state only on its own clock edges, so a register write in progress is done
completely or not at all, and the APB state machine never samples a raw reset.
The held address, write-data and read-data flops have no reset.

=================  ===========================================  ===========================================
reset              ``clk`` domain                               ``pclk`` domain
=================  ===========================================  ===========================================
``rst_n`` alone    At once: the register file, scheduler,       After 2 to 3 cycles: the APB side of the
                   datapath, streams, interrupt level and the   handshake is cleared, and an access that is
                   core side of the handshake. A radio block    waiting or starts ends with an error. The
                   in progress is lost.                         APB state machine is not reset.
``presetn`` alone  After 2 to 3 cycles: the core side of the    At once: the APB slave, the APB side of the
                   handshake is cleared. The register file, a   handshake and the interrupt synchronizer.
                   radio block in progress and the streams are
                   not affected.
both               As for ``rst_n``.                            As for ``presetn``.
=================  ===========================================  ===========================================

The SRAMs keep their contents through either reset. A radio block reads no
word that it has not written itself, except the a-priori words of its first
iteration, which it takes as zero.

Both clocks must run while either reset is asserted, because the synchronizers
that carry it into the other domain need their edges.

Release and the first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, the ``clk`` domain leaves reset within three ``clk``
cycles, and the APB side sees that two or three ``pclk`` cycles later, so the
core is always out of reset by the time the APB side sees it released. An
access whose setup phase begins within three ``clk`` cycles and three ``pclk``
cycles after ``rst_n`` rises (83.3 ns at the rated clocks) may end with
``apb_pslverr`` high or be done normally. Either outcome is correct, and the
access is never done in part or twice. Later accesses are done normally.

After ``presetn`` rises, the APB slave leaves reset on the second or third
``pclk`` edge. The APB side's view of the core reset passes through a two-flop
synchronizer that ``presetn`` does not reset, so it follows the core while
``presetn`` is low and has settled when the slave leaves reset, whichever edge
each first stage takes the release on. ``apb_pready`` is low while the slave is in reset or idle, and
the slave takes an access on ``apb_psel`` whether it first sees it in the
setup or the access phase. An access that begins in the first ``pclk`` cycle
after ``presetn`` rises therefore waits until the slave has left reset and is
then done normally.

When both resets are asserted, they may be released in either order, and each
release behaves as described above.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 200 ns. This covers three cycles of the
slower clock, every synchronizer stage on the reset's paths (its own release
synchronizer and the one into the other domain), and the handshake that it
must clear, which is a request or acknowledge already inside a synchronizer
when the reset arrives, two stages in each direction.

==============================================  ======================================  =================================
term                                            func (``clk`` 8.547 ns,                 shift (both clocks 40 ns,
                                                ``pclk`` 19.23 ns)                      ``test_mode`` high)
==============================================  ======================================  =================================
three cycles of the slower clock                3 x 19.23 = 57.69 ns                    3 x 40 = 120 ns
reset synchronizers, two stages in each domain  2 x 8.547 + 2 x 19.23 = 55.55 ns        bypassed, 0 ns
handshake, two stages in each direction         2 x 8.547 + 2 x 19.23 = 55.55 ns        reset from the ports, 0 ns
total                                           168.8 ns                                120 ns
margin to 200 ns                                31.2 ns                                 80 ns
==============================================  ======================================  =================================

The sum is the same for ``rst_n`` and ``presetn``, because each involves both
clocks. In test mode the reset synchronizers are bypassed, so both resets act
directly from their ports on both domains.

Modes
-----

========  =============  =============  ===============  ===============  ==============================
mode      ``clk``        ``pclk``       ``test_mode``    ``scan_en``      use
========  =============  =============  ===============  ===============  ==============================
func      117 MHz        52 MHz         0                0                normal operation
shift     25 MHz         25 MHz         1                1                scan shift
========  =============  =============  ===============  ===============  ==============================

Scan is full and is inserted by the flow. The RTL ties ``scan_out`` low and
leaves ``scan_in`` unused. There are nine chains. Chains 0 to 7 hold the
``clk`` flops and chain 8 the ``pclk`` flops, so no chain crosses a domain. No
chain ends on the first stage of a synchronizer. The SRAM macros are not on
the chains, but the read-data flops at their pins are.

Every clock gate is an ``sg13g2_slgcp_1`` instantiated in the RTL through
``eq_clock_gate``, with its test input on ``scan_en``. All gated clocks
therefore run during shift. Synthesis infers no clock gates. Each unit has a
coarse gate near the root, and register banks with a common enable have their
own gate where that saves power.

While ``test_mode`` is high, each reset synchronizer is bypassed and the
reset comes straight from its port, so the tester controls both resets.

Schedule and cycle counts
-------------------------

The counts below start once the load phase has taken all ``4 * N`` bursts.
A burst occupies the array for 312 cycles from its start:

=======================  ==========  ==========================================================
phase                    cycles      note
=======================  ==========  ==========================================================
forward recursion        1 to 148    one step a cycle, with the four tap words read in cycles
                                     1 to 4 and the tables formed in the pipeline ahead of
                                     the loop
backward recursion       154 to 301  starts once forward word 147 is written, one write-back
                                     every three data steps
pipeline drain           302 to 312  last steps and the last write-back
move                     352         348 values, one masked write a cycle
=======================  ==========  ==========================================================

A burst occupies the array for 312 cycles and its move takes 352, so each
later burst of a slot waits for the move ahead of it, because a burst starts
only when the move queue is free. A slot's iteration is therefore about one
array time and four moves (``312 + 4 x 352 = 1720``). It takes 1724 cycles
(``burst_cycles`` 431) when no move runs at its start, and up to 1762 (441)
when it starts during the previous slot's last move, as in the workload
(four slots, six iterations). The workload's 441 is 359 cycles (45%) inside
the limit of 800.

The decoder round trip lies outside ``burst_cycles``, but it sets how often a
slot can run. With one slot, the array is idle while the decoder works:

====================================================  ==========
step                                                  cycles
====================================================  ==========
slot's iteration, no move running at its start        1724
extrinsic stream, 140 beats                           140
decoder model                                         400
a-priori intake, 140 beats                            691
one slot, iteration to iteration                      2955
the same, a burst                                     739
====================================================  ==========

The intake writes two values a cycle, one in each a-priori bank. It takes the
first two beats of a slot a cycle apart and then one beat every five cycles,
so 140 beats take 691 cycles. With one slot, the period of 739 cycles a burst
stays 61 cycles inside 800.

With more slots, a slot's a-priori beats arrive while the array works on the
other slots. Stream traffic has the lowest priority, and a running move holds
one a-priori bank in almost every cycle. A beat has values for both banks, so
it waits for the move to end. The intake therefore finishes mostly after the
previous slot's last move, and a slot's next iteration starts about 650 cycles
after that move ends. This estimate gives about 1762 + 650 = 2412 cycles from
the start of one slot's iteration to the next, or about 600 a burst. The wait
delays the start of an iteration and never lengthens one, so it does not enter
``burst_cycles``.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized for 50% utilization of
cells and macros at the floorplan. The outline is fixed at RTL freeze, and
derived from the synthesized netlist of the frozen RTL as follows.

=============================================  ======================
quantity                                       value
=============================================  ======================
standard cells after synthesis [1]             0.800 mm²
twelve SRAM macros                             1.191 mm²
core area at 50% utilization                   3.982 mm²
margins, each side (21 sites, 3 rows)          10.08 um, 11.34 um
core, rounded up to whole sites and rows       2452.32 x 1625.40 um
die                                            2472.48 x 1648.08 um
die ratio                                      1.500
=============================================  ======================

[1] Without the buffers that synthesis inserts and the flow removes, and
before scan flops replace the plain flops.

The core is W by H with W = 1.5 (H + 2 my) - 2 mx, where mx and my are the
margins, so that the die is exactly 3:2. H follows from W H = 3.982 mm². The
flow's floorplan script (``flow/scripts/die_size.tcl``) prints this
derivation, and after RTL freeze it uses the fixed outline above.

SRAMs block Metal1 to Metal4, so every macro stands at the core's edge, flush
with it, and the logic has the middle. All pins of a macro lie on one long
edge, which is south in orientation R0 and north in MX. Each macro faces the
logic or a channel that opens to it. The scripts find every macro by its
master and instance name and compute places from the LEF sizes and the core,
so they follow a change of outline.

=====================  ===============  =====================================  ==========================================
instances              size (um)        place                                  orientation
=====================  ===============  =====================================  ==========================================
``u_smp_mem0`` to      416.64 x 191.34  west column from the south-west        ``u_smp_mem0``, ``2`` and ``4`` MX, ``1``
``4``                                   corner, upward, as two facing pairs    and ``3`` R0, so the pairs face into
                                        (0 and 1, 2 and 3) and ``4`` above     their channels and ``u_smp_mem4`` faces
                                                                               the loader
``u_tap_mem``          784.48 x 64.36   south edge, against the sample column  MX, pins north
``u_fwd_mem0``, ``1``  596.48 x 118.78  north edge, side by side from the      R0, pins south onto the trellis engine
                                        north-west corner
``u_apr_mem0``, ``1``  784.48 x 191.34  north-east corner, a facing pair       upper R0, lower MX, channel opens west
                                                                               to the trellis engine
``u_ext_mem0``, ``1``  784.48 x 191.34  south-east corner, a facing pair       lower MX, upper R0, channel opens west
                                                                               to the interleave unit
=====================  ===============  =====================================  ==========================================

The trellis engine sits below the forward-metric macros and west of the
a-priori channel, and the canceller south-west of it. The interleave unit sits
between the two east pairs. Read-data flops and hold delay cells need room at
the pin edges, so partial placement blockages sized for them limit the density
there.

Channels
~~~~~~~~

Facing pairs share a channel at least 50 um wide, and wide enough for the nets
that leave it through its mouth. Metal3 and Metal5 give about 4.8 horizontal
tracks a micrometre. With a fifth of Metal5 taken by straps and 70% of the
rest in use, a channel carries about 3 nets a micrometre.

==============  ========================================================  ====  ========  =======
pair            nets of each macro                                        nets  needed    width
==============  ========================================================  ====  ========  =======
sample (each)   9 address, 32 data, 32 read data, 4 control               154   51 um     60 um
a-priori        9 address, 54 data, 54 mask, 54 read data, 4 control      350   117 um    160 um
extrinsic       9 address, 60 data, 60 mask, 60 read data, 4 control      386   129 um    170 um
==============  ========================================================  ====  ========  =======

Constant mask and data bits are tied at the pins and do not leave the channel.
Every input of an east macro also has a hold delay cell at its pin, so those
channels are about a third wider than the estimate. With 80 um, global routing
left 876 overflows in the a-priori channel (run 14 in the run table).

The west column is then 1087 um tall and leaves about 380 um for the sample
pins below the forward-metric macros. The east pairs take 1095 um and leave
about 530 um between them.

Pins
~~~~

No port pin is placed at a channel's mouth.

=======================================  ======  ====  ============  ===================================================
interface                                edge    pins  room          place
=======================================  ======  ====  ============  ===================================================
``smp_*``                                west    34    about 380 um  above the sample column, the loader behind them
``apr_*``                                east    66    about 490 um  between the two east pairs, upper half
``ext_*``                                east    66                  between the two east pairs, lower half
``pclk``, ``presetn``, ``apb_*``,        north   84    about 430 um  between ``u_fwd_mem1`` and the a-priori pair
``irq``
``clk``, ``rst_n``, ``test_mode``,       south   22    about 420 um  east of the tap memory, at the clock root
``scan_en``, ``scan_in``, ``scan_out``
=======================================  ======  ====  ============  ===================================================

Signals use Metal1 to Metal5.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the rows, horizontal Metal5 straps and
vertical TopMetal1 straps. The TopMetal1 straps are 2.2 um wide, 75.6 um apart
for each net, and are the block's supply pins. Every rail has a via stack to
TopMetal1 at each TopMetal1 strap of its net. Over the macros, Metal5 straps
2.0 um wide and 20 um apart cross each SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``), and ``VDDARRAY!`` joins ``VDD``. Across the rest
of the core, Metal5 straps 2.0 um wide and 105.84 um apart for each net join
every TopMetal1 strap they cross. Each of them lies midway between two rails,
so that the rails' stacks pass beside it, and every channel between macros
has at least one. TopMetal2 belongs to the chip.

The static drop is at most 2% of the supply on each rail (24 mV at 1.2 V),
computed with sources where the chip's TopMetal2 straps cross the TopMetal1
pins, at the pitch given under Supplies in the integration notes.

The grid is sized for the workload's power at the typical corner, 102.7 mW
(80.1 mW in the cells and 22.6 mW in the SRAMs, sign-off's power figure on
run 18). That is 85.5 mA on each rail, 21.5 mA/mm2 over the core on average
and 76.7 mA/mm2 in the densest area of 75.6 x 105.84 um of run 18's placement
(0.61 mA). The table gives the drop and the current of each part of the path
at that density, with the kit's sheet and via resistances.

==========================================  ==========  ==================  =================
part of the path                            drop        current             limit
==========================================  ==========  ==================  =================
TopMetal1 strap, 100 um between feeds       0.07 mV     0.29 mA             33 mA
via stack, Metal1 to TopMetal1 (18 ohm)     0.79 mV     44 uA               2 mA (5 cuts)
Metal1 rail, 57.6 um past the last stack    0.30 mV     33 uA               0.44 mA
Metal5 strap, a whole area's current        1.20 mV     0.61 mA             4 mA
carried 75.6 um to one TopMetal1 strap
==========================================  ==========  ==================  =================

The parts in series take about 1.2 mV, and 2.4 mV with the Metal5 case,
which leaves the rest of the budget to the SRAMs' own pins. Current alone
would allow narrow Metal5 straps. They are 2.0 um wide, as over the macros,
so that both use the same two-cut TopVia1 array. Their pitch is set by the
tracks they take, because Metal5 is also a horizontal signal layer, and the
straps may take at most 5% of them. A strap with its spacing of 0.24 um takes
6 of the 0.42 um tracks, so a pair every 105.84 um takes 12 of 252 tracks
(4.8%). The pitch is a multiple of two rows (7.56 um), which keeps both nets
midway between rails. It also puts a strap of one net or the other every
52.92 um, so that each 60 um sample channel (52.96 um clear of the halos and
the strap's own width) holds one wherever the macros sit.

The macro grid's halo is 2.52 um, half the rows' cut around each macro
(5.04 um). With the two equal, a rail that ends up within a spacing of the
halo loses every via stack along the macro. The floorplan stage therefore
stops when a point of a rail is more than one TopMetal1 pitch (75.6 um) from
a via stack, or when a supply net has a shape that is not connected.

Clock tree
~~~~~~~~~~

The ``clk`` root is at the south edge, in the gap east of the tap memory. The
farthest sinks, in the north-west corner, are about 2.5 mm of Manhattan
distance from it.

======================================================  ==============================
target                                                  value
======================================================  ==============================
insertion delay, every sink, each corner                at most 3.0 ns
skew over all sinks, SRAM clock pins included           at most 0.6 ns
spread of the register leaves                           about 0.3 ns
SRAM clock pins ahead of the registers, slow corner     up to 0.3 ns early
======================================================  ==============================

The SRAM clock pins are taken from the tree ahead of the register leaves. The
early SRAM clock gives the read path more time and takes hold time off the
macro inputs, at little cost, because the setup times of the address and data
pins are negative. The project's clock script measures the skew over all sinks
and the insertion delay at each corner. The ``pclk`` tree serves only the APB
side at the north edge and has no target of its own.

The tree is built from the floorplan in four parts. A trunk of
``sg13g2_buf_16`` cells runs from a root buffer at the pin to eight taps, one
at the centre of the clock sinks in each region of the core (four columns by
two rows). Each trunk buffer sits at the centre of the taps below it and
drives two branches, so every tap is five buffers from the pin, and the trunk
nets are routed with double width and spacing. Each coarse clock gate is
cloned for every region that holds at least eight of its loads, and each
clone is placed at the centre of its own loads, so no gated subtree leaves its
region. The tree builder then grows a local tree of leaves of eight below each
tap and each gate. Every gate output drives a ``sg13g2_buf_8`` beside it, and
buffer chains in front of the early gates and leaf groups bring every branch
to the latest register.

The insertion budget below is for the slow corner without derates, with
parasitics estimated from the placement, which take every clock wire above
the leaves at 2.5 ohm/um. The stage delays were read on the tree of run 19.
The farthest tap is about 2.2 mm of trunk from the pin.

===========================  ============  ============================================
stage                        delay (ns)    how derived
===========================  ============  ============================================
pin and root buffer          0.16          port slew and one ``sg13g2_buf_16``
trunk to the taps            0.65 to 0.70  four ``sg13g2_buf_16`` levels of about
                                           0.17 ns, each driving two branches of up
                                           to 0.6 mm
tap buffer and local tree    0.35 to 0.45  two or three tree levels to a gate up to
to the gates                               400 um from its tap
clock gate and its driver    0.35          ``sg13g2_slgcp_1`` into a ``sg13g2_buf_8``
gated subtree                0.9 to 1.0    up to five levels with buffers 200 um
                                           apart in a region of 600 x 800 um
balance                      up to 0.3     spread of the branches before balancing,
                                           taken up by the early ones
total                        2.83          latest sink in run 19, 0.17 ns below the
                                           3.0 ns limit
===========================  ============  ============================================

With parasitics from a global routing, where the trunk runs on Metal4 and
Metal5, the same tree has 2.46 ns of insertion.

The SRAM clock pins are hung on the tree net near them that arrives at least
0.3 ns before the register mean, through a ``sg13g2_buf_8`` at that net, so
that they lead the registers by 0.05 to 0.3 ns at the slow corner.

Timing budgets
--------------

Trellis loop
~~~~~~~~~~~~

The loop runs from the decision registers through the survivor select, the
additions and the compare-select back into the registers, in one ``clk``
cycle. The data path carries a 5% late derate.

=================================================  ==========================
item                                               value
=================================================  ==========================
period                                             8.547 ns
setup uncertainty                                  -0.26 ns
scan flop setup                                    -0.35 ns
latest arrival at the D pin                        7.937 ns
largest derated path, 7.937 / 1.05                 7.559 ns
scan flop clock-to-output                          -0.41 ns
largest logic before derate                        7.149 ns
=================================================  ==========================

The loop is given 7.0 ns of logic at the slow corner before derate, which
arrives at ``1.05 x (0.41 + 7.0) = 7.78`` ns and leaves 0.16 ns for the clock
derate on the unshared branches. Synthesis aims at 6.7 ns, which arrives at
7.47 ns and leaves 0.47 ns for placement and routing. The flow's mapping is
given no delay target, so this aim is checked at placement with ``make
place-probe``, not in synthesis.

SRAM read path
~~~~~~~~~~~~~~

The figures below are the kit's SRAM timing views at the slow corner (1.08 V,
125 °C) at a small output load. The read data gets the period less the 0.26 ns
uncertainty, 8.287 ns.

==========  =========================  ================  ====================
macro       read data after the clock  with 5% derate    left for wire and
                                                         the capture flop
==========  =========================  ================  ====================
512x64      6.42 ns                    6.74 ns           1.55 ns
512x32      6.38 ns                    6.70 ns           1.59 ns
256x48      5.26 ns                    5.52 ns           2.76 ns
64x64       5.15 ns                    5.41 ns           2.88 ns
==========  =========================  ================  ====================

For the 512-word macros, the capture flop's setup of 0.35 ns leaves about
1.2 ns of wire. The first flop therefore stands at the pins, with no logic in
between. The early SRAM clock adds up to 0.3 ns to these figures.

SRAM input hold
~~~~~~~~~~~~~~~

The kit's SRAM timing views give these hold times at the smallest slews. Each
0.1 ns of clock slew at the macro adds about 0.1 ns.

==========================  ===============  ===============
pins                        slow (1.08 V)    fast (1.32 V)
==========================  ===============  ===============
address, all macros         0.85 ns          0.34 ns
enables, all macros         0.42 ns          0.19 ns
data and mask, 512x32       0.91 ns          0.36 ns
data and mask, 512x64       1.05 ns          0.41 ns
data and mask, 64x64        1.05 ns          0.41 ns
data and mask, 256x48       1.08 ns          0.42 ns
==========================  ===============  ===============

At the slow corner, a data pin of the 256x48 macro needs
``1.08 + 0.05 - 0.3 - 0.41 = 0.42`` ns more than it gets, from its hold time,
the hold uncertainty, the early SRAM clock and a launching flop's
clock-to-output of 0.41 ns. Derate on the unshared clock branches adds about
0.1 ns. One ``sg13g2_dlygate4sd3_1`` a pin, placed at the macro, gives 0.54 ns
or more at the slow corner and 0.24 ns or more at the fast one, where the need
is about 0.2 ns. A pin whose launching flop switches faster than assumed needs
a second, smaller delay cell. Some 800 data and mask pins in use need this
repair. The same sum gives the address pins about 0.2 ns to add.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. The table
gives what is left inside the block before the 5% derate is applied.

======================  ========  ===========  =========================  ========================
interface               clock     outside      left for an input          left for an output
                                               (after 0.35 ns setup)      (with clock-to-output)
======================  ========  ===========  =========================  ========================
``smp_*``               ``clk``   3.4 ns       4.32 ns                    4.65 ns
``apr_*``, ``ext_*``    ``clk``   4.3 ns       3.46 ns                    3.80 ns
``apb_*``, ``irq``      ``pclk``  8.6 ns       9.22 ns                    9.55 ns
======================  ========  ===========  =========================  ========================

Every stream output comes straight from a flop, and every stream input
reaches its flops through no more than a load-enable select, so these budgets
are far from binding. A port register's offset from the mean clock arrival
comes off them.

Late change
-----------

The late change weights the decoder's a-priori values by 3/4, rounded toward
zero, from the second iteration on, under a new control bit (see A-priori
weight). It is delivered as a second revision. The frozen RTL stays the first
revision, and ``make`` still builds it. The second revision is the patch
``eco/late_change.patch`` to ``rtl/`` and ``tb/``, which ``make eco-tree``
applies to a copy of the tree in build/eco/tree. It fails when a hunk does
not apply exactly.

The first revision keeps room for the change:

- The canceller has a single registered a-priori read point, which feeds both
  the canceller and the branch metric of the trellis engine. The change goes
  in at that register. The move's read of extrinsic triples is a separate
  path and is not affected.
- Bit 11 of ``CTRL`` is reserved for the change. It lies next to
  ``iterations``, so the write data held for the crossing grows by one bit
  only. In the first revision it reads as zero and ignores writes.
- Placement around that read register and around the register file is kept
  below 60% local density, so that the new cells and flops fit without
  moving more than 400 existing cells.

The patch adds three flops and changes one group of logic:

==================================  ======  ==================================================
instance                            clock   content
==================================  ======  ==================================================
``u_regs.u_apb.request_wdata[11]``  pclk    bit 11 of the write data held for the crossing
``u_regs.apriori_weight``           clk     the ``CTRL`` field, read back by the register file
``u_regs.apr_weight``               clk     the bit latched at an accepted start, which drives
                                            the canceller for the whole radio block
``u_trellis.u_canceller``           clk     the weight of the three entering values, between
                                            the lane select of the a-priori word (``word``,
                                            ``word_data``) and ``window_values``
==================================  ======  ==================================================

The weight lies on the paths from the group select (``enter_group``) and from
the a-priori bank select into ``window_values``. The changed logic is only
what follows the lane select, so the late change copies about 300 cells onto
the routed layout. A weight of all nine values of each word ahead of the lane
select keeps the group select's path free, but changes the held word as well,
and copied about 850 cells into the crowded region around the symbol window,
where the routed wires came out far longer than placed (runs/late_change_repair.rst).

RTL freeze
----------

The RTL is frozen at commit 58a4a7a, the last change to ``rtl/`` for release
1.6. The first freeze was at commit 121e604 (four states, replicated survivor
selects), and the outline derived under Floorplan from that RTL is fixed from
then on. The two changes since then have their reasons in release 1.5's
sign-off run:

- The a-priori sums of the branch metric are registered a stage ahead of the
  tables (commit f5e3bc9), since ``branch[274]`` missed setup by 0.05 ns on a
  path from ``info_apriori``.
- A known symbol is held as its bit 2 alone (commit 58a4a7a), since the rtl
  check left the 38 constant bits of the known-symbol registers unproved.

Both keep every output cycle-identical to the first verified RTL (make
lockstep, 12 runs, no mismatch).

=========================  ==========================================
item                       value
=========================  ==========================================
die                        2472.48 x 1648.08 um, origin at (0, 0)
core                       (10.08, 11.34) to (2462.40, 1636.74) um
starting utilization       49.9% of the core, cells and macros
=========================  ==========================================

A later change to the RTL needs a reason from a report, a review or a failing
test, and passes the testbench and the lockstep run. The add-compare-select
loop still misses the core clock (see the run records), so the loop's RTL is
the expected place of such a change. The outline stays, and the utilization
then moves with the cell area.

Langen-FFS specification
========================

Langen-FFS is the freeform lens solver of a light-steering projector. It takes
a 128x64 target luminance grid, solves for the lens height that maps a uniform
source onto that target, and streams the height out as modulator phase. The
block is flat, runs on one 1.0 GHz core clock (``clk``) with a 100 MHz register
ring (``ring_clk``), and holds its grids in twenty 256x128 single-port SRAMs.
This page is the specification that the RTL, the reference model
(``model/ffs_model.py``) and the testbench are written from. The port-level
view, with every register and every case where two requests meet, is in
the Langen-FFS interface.

Operation
---------

A frame arrives on the target port as 2,048 beats of four 16-bit luminance
points in raster order (row ``y`` = 0 first, ``x`` ascending, point 0 in bits
15:0). The ingest unit converts each point to natural-log density and writes
the target memory (TGT). When the last beat is stored, the eigenvalue grid is
loaded and the previous frame's output has finished, a solve starts.

A solve runs ``STEPS`` linearization steps (default 4) and one output pass.
Each step is one linearized Monge-Ampere update of the lens height ``h``:

#. P1, resample. The warper forms the height gradient and Laplacian, the
   resampler samples the target at the displaced point and writes the residual
   ``r = S - T(p + u) - d Lh`` to work buffer A (WKA).
#. P2, forward x. A 128-point DCT-II along each row, WKA to WKB. It runs two
   rows behind P1.
#. P3, forward y. A 64-point DCT-II along each column, then each coefficient
   times the stored reciprocal eigenvalue, WKB to WKA.
#. P4, inverse y. A 64-point DCT-III along each column, WKA to WKB.
#. P5, inverse x. A 128-point DCT-III along each row, and the warper adds the
   result, divided by the displacement scale, to the height in HGT.

After the last step, P6 reads the height, scales it to phase and streams it out
on the phase port in raster order, four points a beat.

The update follows from light conservation. A source point ``p`` lands on
``p + u`` with ``u = d grad h`` (``d`` is ``DISP_SCALE``), so the densities
obey ``S = T(p + u) det(I + Du)``. In natural logs the determinant linearizes to
``d Lh``, where ``L`` is the five-point Laplacian with mirrored edges. The
residual ``r`` therefore includes the current height's own Laplacian, and the
step solves ``d L delta = r`` for the correction, which shrinks to zero as the
lens converges. The cosine transforms diagonalize ``L`` for the free (Neumann)
boundary of the lens. The reference document (Chiu et al., "Real-time tone
mapping processor", section 7.2) solves the same transform-and-divide system
with sine transforms for a fixed boundary.

The log density must be natural. A base-2 log would be 1/ln 2 times too large
against ``d Lh`` and every lens would come out about 44% too strong.

Numerics
--------

All arithmetic is on two's-complement integers. Two operations recur:

- ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift for
  ``s >= 1``, and ``v`` for ``s = 0``. It rounds halves up.
- ``sat16(v)`` clamps ``v`` to [-32768, 32767].

Stored formats:

=============  ========  ============  =====================================
quantity       memory    format        meaning of one LSB
=============  ========  ============  =====================================
``T``          TGT       s4.11         2^-11 of natural-log density
``r``, ``A``,  WKA, WKB  s4.11         2^-11 (same units as ``T``)
``B``
``c``, ``D``,  WKA, WKB  s10.5         2^-5 of ``d h``, before ``1/d``
``delta'``
``h``          HGT       s9.6          2^-6 height unit
``E``          EIG       4+12 float    see the divider
=============  ========  ============  =====================================

Register formats: ``DISP_SCALE`` (``d``) is u4.12 with 1.0 = 0x1000 and a
default of 2.0, and values below 0x0100 act as 0x0100. ``PHASE_SCALE`` (``q``)
is u8.8 with 1.0 = 0x0100.

Log conversion
~~~~~~~~~~~~~~

Each luminance ``L`` (u16) becomes ``T = ln(max(L, 1))`` by shift and add, as
in the reference document (Chiu et al., section 7.1), with natural-log
constants:

#. ``L' = max(L, 1)``, ``e`` = index of the most significant one of ``L'``
   (0 to 15), ``m = L' << (15 - e)``.
#. ``X = m << 5`` and ``Y = 2^20`` (1.20 fixed point), ``acc = 0``.
#. For ``i`` = 1 to 13: ``t = Y + (Y >> i)``. If ``t <= X`` then ``Y = t`` and
   ``acc = acc + LN[i]``.
#. ``T = rnd(e * 45426 + acc, 5)``.

``LN[i] = floor(65536 ln(1 + 2^-i) + 0.5)``, which is 26573, 14624, 7719, 3973,
2017, 1016, 510, 256, 128, 64, 32, 16, 8 for ``i`` = 1 to 13, and 45426 is
``ln 2`` in the same units. ``T`` lies in [0, 22713] and is always within one
LSB of the exact log.

The frame's mean log density is ``S = (sum of all 8,192 T) >> 13``. It stands
in for the uniform source's log density. Only the zero-frequency coefficient
sees it, and the divider discards that coefficient, so its one job is to
centre ``r`` within its 16 bits.

An eigenvalue frame is stored raw, with no conversion.

Warper and resampler, P1
~~~~~~~~~~~~~~~~~~~~~~~~

Heights outside the grid are mirrored: ``h[-1, y] = h[0, y]``,
``h[128, y] = h[127, y]``, and the same in ``y`` at 0 and 63. In step 1 the
warper takes every height as zero. For each point ``(x, y)``:

#. ``gx = h[x+1, y] - h[x-1, y]`` and ``gy = h[x, y+1] - h[x, y-1]``.
#. ``lap = h[x-1, y] + h[x+1, y] + h[x, y-1] + h[x, y+1] - 4 h[x, y]``.
#. ``ux = clamp(rnd(d gx, 13), -8192, 8191)``, and ``uy`` alike. The
   displacement is in 1/64 of a grid step.
#. ``px = clamp(64 x + ux, 0, 8128)`` and ``py = clamp(64 y + uy, 0, 4032)``.
#. ``dl = clamp(rnd(d lap, 7), -131072, 131071)``. The clamp cannot change
   ``r``, since ``S - t`` is within +-22713.

The resampler then takes ``x0 = px >> 6``, ``fx = px & 63``,
``x1 = min(x0 + 1, 127)``, and ``y0``, ``fy``, ``y1 = min(y0 + 1, 63)`` alike,
fetches the four target points and forms

- ``a0 = T[x0, y0] (64 - fx) + T[x1, y0] fx``
- ``a1 = T[x0, y1] (64 - fx) + T[x1, y1] fx``
- ``t = rnd(a0 (64 - fy) + a1 fy, 12)``
- ``r = sat16(S - t - dl)``

Any exact integer evaluation of these sums gives the same ``t``.

Cosine transforms
~~~~~~~~~~~~~~~~~

Each 1-D transform of length ``N`` (128 or 64, ``N = 2^m``) is computed through
one ``N``-point complex FFT (Makhoul's mapping), with ``G`` = 7 guard bits. The
RTL must reproduce the following steps exactly. Internal complex components
never exceed 24 signed bits.

Tables, indexed by ``t`` = 0 to 63 and ``k`` = 0 to 127::

    TWC[t] = floor(16384 cos(2 pi t / 128) + 0.5)
    TWS[t] = floor(16384 sin(2 pi t / 128) + 0.5)
    CQ[k]  = floor(16384 cos(pi k / 256) + 0.5)
    SQ[k]  = floor(16384 sin(pi k / 256) + 0.5)

The rotations below use ``CQ'[k]`` and ``SQ'[k]``, which are ``CQ[k]`` and
``SQ[k]`` for ``N`` = 128 and ``CQ[2k]`` and ``SQ[2k]`` for ``N`` = 64.

The FFT kernel ``F(z, dir)`` is radix-2 decimation in frequency, with the input
in natural order. For stage ``s`` = 0 to ``m - 1`` it takes blocks of
``L = N >> s`` points and, for ``j`` = 0 to ``L/2 - 1`` in each block, the pair
``a = z[j]``, ``b = z[j + L/2]``:

- ``z[j] = rnd(a + b, 1)``, on each component;
- ``p = a - b``, ``w = (TWC[t], dir * TWS[t])`` with ``t = j 2^s (128 / N)``;
- ``z[j + L/2] = (rnd(p.re w.re - p.im w.im, 15), rnd(p.re w.im + p.im w.re, 15))``.

``dir`` is -1 forward and +1 inverse. After the last stage the spectrum is in
bit-reversed order, ``Z[k] = z[bitrev_m(k)]``. The halving in every stage makes
the kernel ``1/N`` times a DFT.

DCT-II, forward (P2 with ``N`` = 128, P3 with ``N`` = 64), from ``x[n]`` to
``X[k]``:

#. ``v[n] = x[2n] << 7`` and ``v[N - 1 - n] = x[2n + 1] << 7`` for
   ``n < N/2``, imaginary parts zero.
#. ``Z = F(v, -1)``.
#. ``X[k] = sat16(rnd(Z[k].re CQ'[k] + Z[k].im SQ'[k], 21))``.

This is ``X[k] = (1/N) sum x[n] cos(pi k (2n + 1) / 2N)``.

DCT-III, inverse (P4 with ``N`` = 64, P5 with ``N`` = 128), from ``X[k]`` to
``y[n]``:

#. ``P = X[k]``, ``Q = X[N - k]`` (``Q = 0`` for ``k = 0``),
   ``V[k] = (rnd(P CQ'[k] + Q SQ'[k], 7), rnd(P SQ'[k] - Q CQ'[k], 7))``.
#. ``z = F(V, +1)``.
#. ``y[2n] = g(Z[n].re)`` and ``y[2n + 1] = g(Z[N - 1 - n].re)``, where ``Z``
   is ``z`` in natural order, ``g(v) = sat16(v)`` for ``N`` = 128 and
   ``sat16(rnd(v, 1))`` for ``N`` = 64.

This is ``y[n] = X[0] + 2 sum(k >= 1) X[k] cos(pi k (2n + 1) / 2N)``, the exact
inverse of the forward transform, so the four passes together have a scale of
one and the eigenvalue grid carries only the format change.

Divider, P3
~~~~~~~~~~~

An eigenvalue entry ``E`` holds an exponent ``e = E[15:12]`` and a mantissa
``M = E[11:0]``, meaning ``M 2^(e - 21)``. The divider gives

``c = sat16(rnd(-(B M), 21 - e))``

The entry for ``(kx, ky)`` is ``|1/lambda| 2^-6`` with ``lambda = -4 sin^2(pi
kx / 256) - 4 sin^2(pi ky / 128)``, and the minus sign of ``lambda`` is in the
divider. The ``2^-6`` takes ``B`` from 2^-11 to the 2^-5 unit of ``c``. To
encode a value ``v``: ``e = floor(log2 v) + 10``, ``M = floor(v 2^(21 - e) +
0.5)``, and if ``M`` = 4096 then ``M`` = 2048 and ``e`` grows by one. Every
nonzero entry has ``e`` in 1 to 15 and ``M`` in 2048 to 4095, so the shift is
6 to 20. The entry for (0, 0) is zero, which drops the mean. The model's
``eig`` command writes the grid.

Height update, P5
~~~~~~~~~~~~~~~~~

At solve start the sequencer computes ``k = floor(2^23 / max(d, 256))`` (u5.11,
at most 32768) with a serial divider. P5 then sets

``h[x, y] = sat16(h[x, y] + rnd(delta'[x, y] k, 10))``

with ``h`` taken as zero in step 1.

Phase, P6
~~~~~~~~~

``phase = ((h q) >> 8) mod 2^16``, with an arithmetic shift. The wrap is the
modulator's 2 pi.

Memories
--------

Twenty ``fakeram_256x128`` macros, in five groups of four. A word is eight
16-bit points, point ``i`` in bits ``16i + 15 : 16i``. The macro has no write
mask, so every write is a whole word and every layout is chosen so that a pass
fills whole words.

Row words (TGT, EIG, and WKA as P1 writes it): point ``(x, y)`` is in slot
``x mod 8`` of macro ``2 (y mod 2) + (x/8 mod 2)`` at address
``8 (y/2) + x/16``. Any 2x2 neighbourhood therefore lies in at most one word of
each macro.

Height tiles (HGT): point ``(x, y)`` is in slot ``4 (y mod 2) + (x mod 4)`` of
macro ``x/4 mod 4`` at address ``8 (y/2) + x/16``. A tile is four ``x`` by two
rows, which is what P5 writes (two row lanes, four consecutive outputs).

The transform passes write words laid out so that the pass reading them
uses at least two points of each word in one cycle, and the transposing pass
reads whole words with no buffer larger than a few words per lane:

============  ==========================================  ============  =================  ==================
pass, bank    a word holds                                macro         address            slot
============  ==========================================  ============  =================  ==================
P2, WKB       row ``y``, ``x`` in 4g..4g+3 and            ``x[3:2]``    ``{y, x[5:4]}``    ``{x6, x[1:0]}``
              4g+64..4g+67
P3, WKA       columns ``x`` and ``x+64``, ``y`` in        ``x[1:0]``    ``{x[5:2],``       ``{x6, y5, y0}``
              2k, 2k+1, 2k+32, 2k+33                                    ``y[4:1]}``
P4, WKB       columns ``x`` and ``x+64``, the rows of     ``x[1:0]``    ``{x[5:2], i}``    ``{x6, y5, y0}``
              row pairs 16+i and 15-i
============  ==========================================  ============  =================  ==================

Here ``x`` and ``y`` are the point's indices in the grid that the pass writes
(frequency or space), and ``i`` is ``y[4:1]`` for ``y`` >= 32 and its
complement below. The pairings follow the FFT: P2's first butterfly takes
``x[2j]`` with ``x[127 - 2j]``, and P5's inverse takes row ``k`` with row
``N - k``. One package function per layout maps a point to (macro, address,
slot), and every reader and writer uses it.

The kit's fakeram model ORs each write into the old word and starts unknown, so
its first frame already fails (a zero bit written over an unknown one stays
unknown). The project simulates the macro with its own replace-write model,
``tb/fakeram_256x128.sv``, in RTL and netlist runs and in sign-off. Like the
kit's, it drives X on ``rd_out`` in a cycle without a read, and an unknown
address or write enable corrupts the whole array.

Read pipeline
~~~~~~~~~~~~~

A read of a WKA, WKB, HGT or EIG macro takes exactly four cycles from the
channel's address register to the consuming unit's input register: address
register (edge 0), macro (edge 1), the channel's read register (edge 2), one
transport register (edge 3) and the unit's input register (edge 4). A unit that
drives a request in cycle ``c`` sees the word on the bank's ``rd_data`` in
cycle ``c + 4`` and registers it at the end of that cycle. The bank also
returns ``rd_valid`` beside the data, and each consumer asserts that it matches
its own expectation, which holds every consumer to the four cycles. TGT stands
next to the resampler, which keeps its own address register: a request in cycle
``c`` gives data in cycle ``c + 2``.

Writes are not latency-bound. Each bank has one read and one write port. Reads
always go first, and a write that meets a read on the same macro waits in the
channel for the next free cycle. A unit issues at most one write to a group
every two cycles.

Units
-----

Every unit sits behind its own clock gate (``ffs_clock_gate``), which the
sequencer opens while the unit has work and which is forced open during reset
and scan shift. The reset's forcing term comes from a register (section
Clocks, resets and modes).

================  ================  ==============================================
unit              module            job
================  ================  ==============================================
ingest            ffs_ingest        target port, log conversion (four points a
                                    cycle), frame mean, TGT and EIG writes
warper            ffs_warp          P1 gradient, displacement and ``d Lh``; P5
                                    height update
resampler         ffs_resample      P1 sample position, TGT fetch with conflict
                                    stall, bilinear interpolation, residual
transform engine  ffs_xform         P2 to P5, ``LANES`` streaming 1-D transforms
                                    with their tile address generators
divider           ffs_divide        P3 coefficient times reciprocal eigenvalue
phase output      ffs_phase         P6 HGT read, phase scale, phase port
sequencer         ffs_seq,          frame, solve and pass state, configuration
                  ffs_solve_timer   handshake, status, clock-gate enables, and
                  (from 1.2)        from release 1.2 the solve time
register ring     ffs_ring          serial ring on ``ring_clk``
memory            ffs_bank,         macro wrapper, channel registers, read mux,
                  ffs_sram          transport stage
wrappers          ffs_clock_gate,   ICG with test enable, two-flop
                  ffs_sync,         synchronizer, reset synchronizer
                  ffs_reset_sync
================  ================  ==============================================

Pass schedule
~~~~~~~~~~~~~

P1 and P2 start together. P2 reads a row pair only when P1 has written both
rows, and its lanes work on two rows at once, so it runs about two rows behind
and P1's stalls do not lengthen the step. P3, P4 and P5 each start when the
previous pass's last write has landed. P6 follows the last P5. The next solve
starts when its frame is stored and P6 has sent its last beat.

Lanes: in P1 the two lanes take x-adjacent points. P2 runs one row at a
time: its first butterfly is fed with the pairs ``(x[2j], x[127 - 2j])`` and
the two lanes run the two 64-point halves. P3's lanes take adjacent columns
(``kx``, ``kx + 1``), so the divider reads one EIG word a cycle. P4's lanes
take columns ``kx`` and ``kx + 64``, and P5's two adjacent rows. Each lane is a
radix-2 single-delay-feedback pipeline, and lane 1 runs a few cycles behind
lane 0 so that one twiddle multiplier per stage serves both.

The resampler serves both lanes in one cycle when no TGT macro is asked for two
different words, and otherwise serves them one after the other, with exactly
one stall cycle. The test compares words per macro. In step 1 every height is
zero, both lanes ask each macro for the same word, and P1 never stalls.

``tgt_ready`` is low from a frame's last beat until its solve's last P1 has
issued its last TGT read, so the next frame loads during the rest of the solve
but never over a target still in use.

Solve time
~~~~~~~~~~

A transform pass takes 4,096 cycles of streaming plus its fill, and P1 takes
4,096 plus one cycle per stall (at most 8,192). With P2 behind P1, a step costs
about ``max(P1, 4,096) + 3 x 4,096`` plus four fills, and a solve ``STEPS``
steps plus P6's 2,048 beats. At ``STEPS`` = 4 this must stay under 100,000
cycles from the last target point to the last phase point, with ``phs_ready``
held high, for any input. ``STEPS`` above 4 cannot meet it, and the target is
held only at 4.

From release 1.2 the status word reports each frame's solve time in bits
15:0, ``solve_time`` (Langen-FFS interface, section Solve time), which the
patches in ``eco/`` add to the 1.1 RTL. It is ``floor((E - S) / 2)``,
saturating at 0xFFFF, where ``S`` is the ``clk`` edge on which the frame's last target
beat moves and ``E`` the edge on which its last phase beat moves. A frame
stored while the previous one is still in its solve or output counts its
wait, as the figure above does. At ``STEPS`` = 4 a frame takes at most about
96,000 cycles (95,756 in the bench's stall run, queued behind a frame, run
R13), which reads at most 48,000. Halving lets 16 bits hold up to 131,071
cycles. Larger ``STEPS``, or a ``phs_ready`` that holds the output long, can
take a frame past that, and the field then reads 0xFFFF.

From release 1.5 status bit 34, ``err_overrun``, tells the host that a frame
missed this limit (Langen-FFS interface, section Solve-time overrun). The
patches in ``eco/overrun/`` add it on top of release 1.2's. It sets when a
counted frame's ``E - S`` is more than 100,000 cycles, on the edge on which
``frame_count`` counts that frame, and stays set until the core's reset. The
solve timer already holds ``E - S`` in 17 bits, saturating at 131,071. The
flag therefore costs one compare in the timer, the sticky flop in the
sequencer and one more bit in the status copies on each side of the
crossing. The compare is on the full count because the halved
``solve_time`` reads the same for 100,000 and 100,001 cycles. A saturated
count is over the limit, so a frame that reads 0xFFFF always sets the flag.

Clocks, resets and modes
------------------------

``clk`` and ``ring_clk`` are asynchronous. Every crossing is a two-flop
synchronizer (``ffs_sync``) or data held stable under the four-phase handshake
(Langen-FFS interface). Each reset input is asserted asynchronously and
released through ``ffs_reset_sync`` in its own domain. All other flops reset
synchronously, because no ASAP7 scan flop has an asynchronous reset.
``tgt_ready``, ``phs_valid`` and ``phs_first`` are ANDed with the core's
synchronized reset, and ``ring_out`` with the ring's, so they fall as soon as
reset asserts.

A synchronizer's output asserts between clock edges, so it may reach only
registers that it clears. A register that the reset leaves alone would
otherwise see the assertion inside its setup window and could keep a mix of
old and new bits after the reset. Two loads need the reset without being
cleared by it, and each takes it one edge late from a register of its own:
the clock gates' forcing (``gate_rst_n``, from the core reset), so that
no gate's enable changes inside its latch window, and the ring's handshake
(``u_ring.handshake_rst``, from the ring reset), which clears the
acknowledge and the status snapshot and holds off ``capture``. A capture on
the edge on which the ring reset asserts therefore loads the whole
configuration copy, and the acknowledge rises with it or not at all. The
copy itself is not reset, so that a ring reset does not change a copy that
the core may be reading. Each of these registers samples an asynchronous
assertion, so it can go metastable on that edge. ``handshake_rst`` and the
acknowledge then have a whole ``ring_clk`` period to settle before
anything uses them, and ``gate_rst_n`` has the slack of its path to the
gates (about 136 ps at SS), where a late value can at worst shorten one
gated clock pulse during the reset.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns with
``scan_en`` = 1. Every flop but the reset synchronizers' is a scan flop, and the
chains never mix clocks: eight chains on ``clk`` (``scan_in[7:0]``) and one on
``ring_clk`` (``scan_in[8]``). The RTL has the scan ports with ``scan_out``
tied low, and the flow stitches the chains.

Planned size
------------

The requirement estimated about 48,000 standard cells, 6,500 to 8,000 um2
after layout. The first synthesis of the full design (run R01, ``LANES`` = 2,
the smallest setting) gave 127,767 cells and 19,626 um2, and the breakdown
shows where the estimate went wrong:

==================  ==========  =========
unit                cells       registers
==================  ==========  =========
transform engine    76,175      22,266
warper              12,029      1,847
resampler           8,379       1,066
phase output        4,298       718
rest                about 27k   about 6,350
==================  ==========  =========

The transform engine alone is one and a half times the whole estimate. Its
arithmetic (24-bit components, rounding after every radix-2 stage, two
points a cycle) puts a floor near 45,000 cells under any pipelined FFT of
this kind, and ``LANES`` is already at its minimum. The planned size is
therefore corrected to the measured one, with the function unchanged:

=====================  ===========  ==========  =========================
item                   cells        area um2    source
=====================  ===========  ==========  =========================
requirement estimate   about 48k    6.5k to 8k  requirement
first synthesis        127,767      19,626      R01
base for the plan                   19,800      R01, rounded up
scan swap              \+ 0         \+ 2,376    12% of the base, since
                                                scan flops are larger
clock tree, repair     about +18k   \+ 2,574    13% of the base, R02 to
and hold buffers                                R05
corrected plan         about 146k   24,750      used to size the core
=====================  ===========  ==========  =========================

The figures measured after each layout are in the release notes and the run
records.

Floorplan
---------

The core is sized from the corrected plan at 52% utilization, macros
included. Twenty macros of 16.72 x 84 um take 28,090 um2, so the core needs
(24,750 + 28,090) / 0.52 = 101,615 um2. At a 4:1 aspect ratio, snapped to
the placement grid (590 rows of 0.27 um, 11,800 sites of 0.054 um), it is
637.2 x 159.3 um, or 101,506 um2, which puts the plan at 52.06%. With a
1.08 um margin the die is 639.36 x 161.46 um (103,231 um2). The outline is
fixed from here on.

The requirement lets the neighbours set the strip's height, and at the
estimate of 48,000 cells the same rule gave a core about 130 um high. The
corrected plan needs 159.3 um at 4:1 and 52%, and keeping 130 um would take
78% utilization, far above the 52% at which the plan is sized. The
block therefore asks the chip for a strip 161.46 um high, and the chip's
floorplan must give its neighbours that much room.

Utilization is counted twice. The floorplan check in CI holds the placed
design (after detailed placement, before the tree and hold buffers) to 52%,
and it read 51.7% in R08 and R09. Sign-off counts the routed block, tree and
hold buffers included, and read 52.4%. The plan's 24,750 um2 is the routed
figure, so the placed design under 52% leaves the routed one a few tenths of
a point over it.

The macros stand upright in one row across the middle of the strip, from
y = 38.88 to 122.88 um. The core's 159.3 um less the macros' 84 um leaves
75.3 um, split evenly on the row grid into a south band of 37.8 um and a
north band of 37.5 um. Their pins are all on one long side, so they stand in
face-to-face pairs of one group, each pair sharing a channel for the pair's
address, write data and read registers. Back-to-back macros stand 0.54 um
apart, at eight joints. Rows stop 1.08 um short of every macro edge, so the
joints hold no cells. The row holds 334.4 um of macros, those joints, ten
channels and the island:

``channel = (637.2 - 334.4 - 8 x 0.54 - island) / 10``

With the island between 60 and 75 um this gives channels of about 22.4 um
and an island of about 74.5 um. Snapped to the placement grid, the channels
are 22.36 um and the island 74.52 um (x = 282.42 to 356.94 um). From west to
east the order is EIG, WKA, TGT0 and TGT1, the island, TGT2 and TGT3, WKB,
HGT. TGT sits next to the resampler, and no macro is more than about 310 um
from the island's centre. The ingest unit is at the island's north edge below
the target pins, the phase unit at its south edge above the phase pins, and
the register ring in a 40 x 20 um region at the west end of the north band,
beside its pins.

The island alone cannot hold the units that the plan centres on it. Its
column between the macros is 74.52 x 84 um (6,260 um2), while the transform
engine's 22,266 registers alone take about 8,100 um2 as scan flops. The
placer is not fenced, so the island's units spread east and west along both
bands, which have room for them. In R09 the cells stood as follows:

=======================  ==========  ==========  =========
region                   area um2    cells um2   density
=======================  ==========  ==========  =========
island column            6,260       3,348       53%
ten channels             18,782      5,539       29%
south band               24,086      9,716       40%
north band               23,895      6,148       26%
=======================  ==========  ==========  =========

Clocking
--------

``clk`` enters at the middle of the north edge. The tree has a tap at the
top of each channel and in each band of each column, with a copy of each
unit's clock gate at every tap whose region holds eight or more of its
registers, so no gated branch crosses the die. The tree builder balances
every branch below the taps. Its buffers are SLVT, since in LVT the eight to
nine levels that balance the island's 30,000 registers against the channels
took up to 347 ps at SS against the 350 ps limit (run R07).

The targets are at most 350 ps of insertion and 80 ps of skew over every flop
and macro clock pin, at SS and at FF.

Every macro input needs 50 ps of hold at every corner (the macro has a
typical view only) plus 8 ps of uncertainty, and there are 2,760 of them.
A clock lead of the macro over its registers cannot give that alone: 30 ps of
lead at FF grows to about 45 to 55 ps at SS, most of the skew budget. The
hold is therefore split. Each macro clock hangs on its channel's tree through
a buffer of its own, placed and sized for a lead of about 6 ps at FF, and at
most 12 ps. Routing adds lead, so the ECO stage measures it again on
extracted wires and puts a second buffer in series where it exceeds 9 ps.
Hold repair then buffers each input that still misses. Hold buffers, shift
mode's included, must stay under 10% of the standard-cell area.

The split fits that budget even where no wire helps. A launch flop's
clock-to-output at FF is about 25 to 29 ps, so with a lead of 6 ps an input
is about 24 ps short, and with no lead about 36 ps short. The hold buffers
are BUFx2 in RVT or LVT (0.0729 um2, about 11 to 15 ps each at FF), so every
input takes two or three. For 2,760 inputs that is 400 to 600 um2, 1.6 to
2.4% of the 24,750 um2, against the 2,475 um2 that 10% allows. In R08 the
wires and logic ahead of most inputs gave part of the hold, and all hold
buffers together took 323 um2 (1.31%). The ECO's second buffer adds at least
10 ps, so a lead of just over 9 ps can come out slightly negative (down to
-0.8 ps in R08), which those inputs' hold buffers cover.

Power grid
----------

The grid has M1 and M2 rails, M5 straps (0.12 um every 2.16 um) and M6 straps
(0.288 um every 4.32 um) over the whole core, and M7 straps (0.544 um every
10.8 um) that are the block's supply pins. The macros' M4 supply pins join
the grid through M5. The chip's M8 and M9 grid feeds the M7 straps where they
cross, and those crossings are the IR analysis's sources.

The limit is 3% of the supply per rail, and the drops of chip and block add.
The drop is taken at the nominal 0.7 V, so the limit is 21 mV. The block's
power is the cells' power on the sustained workload, from simulated
activity on the final netlist, and the macros' power, which is what their
typical view's tables give plus 3 mW for each macro. The macros' share, about
117 mW in R09, is an estimate. At about 190 mW the block draws about 0.27 A,
2.7 uA/um2 averaged over the core. We give the block 1% (7 mV) of the
limit, taken from the crossings with a chip M8 strap of each net every
10.8 um (Langen-FFS integration notes, section Supply and IR drop), and the
chip the remaining 2% (14 mV) from its bumps to the crossings. R08 measured
0.44% (3.1 mV). The drop along an M7 strap grows with the square of the
distance between its feed points, so a chip M8 grid four times coarser
could use up the block's share, and the block must then be
analysed again with the real crossings.

1.1 GHz grade: plan
-------------------

Release 1.3 is a second speed grade of release 1.2's design (``rtl/`` with
the ``eco/`` patches): a new layout that meets every target of this
specification with ``clk`` at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C, with
the same 5% OCV, 30 ps setup and 8 ps hold uncertainty, and that drops into
the chip in place of release 1.2: the same die outline (639.36 x 161.46 um)
and the same pins, with their shapes, layers, places and order. Every other
target keeps its absolute figure: the port budgets (400 ps outside the block
on the target port, 450 ps on the phase port, 5 ns on the ring), clock
insertion at most 350 ps and skew at most 80 ps, hold at SS and FF in both
modes, hold buffers under 10% of the standard-cell area, at most 28% of the
cells SLVT, 3% static IR drop per rail, four-cycle macro reads, a solve
within 100,000 cycles, M1 to M7, and DRC and LVS clean. The RTL, the bench
and the patches stay as release 1.2 signs them off; the grade is made in
the implementation.

The grade's constraints are the part's with one parameter changed: the core
clock's period, which also sets the one-period bounds on the scan, reset and
crossing wires. ``constraints/langen_ffs_1g1.func.sdc`` and ``.shift.sdc``
set it to 909 ps and source the part's files. The grade's flow settings are
in ``flow/grade_1g1.tcl``; its layout is built in ``build/g1g1`` by the same
stage scripts.

Release 1.2 at 909 ps
~~~~~~~~~~~~~~~~~~~~~

Run R20 timed release 1.2's final database (R18's build) with the grade's
functional constraints, as sign-off reads them, on its own SS parasitics
(``make grade-probe PROBE_DIR=...``; the probe's programs are in ``tools/``). Setup misses by 69.9 ps at worst, with a total
of -13.77 ns over 766 endpoints of 132 registers. All are register to
register. Nothing to or from a macro or a port misses:

====================  ========  ===========================================
paths                 slack ps  worst end
====================  ========  ===========================================
from the macros       +465.7    u_bank_tgt.u_sram0 output register
to the macros         +233.7    u_bank_wka.u_sram0 address
target port inputs    +48.5     u_ingest.tgt_ready
target port outputs   +48.4     tgt_ready
phase port inputs     +31.6     u_phase.phs_data[63] (from phs_ready)
phase port outputs    +151.6    phs_first
====================  ========  ===========================================

A register's class comes from where the time of its worst path goes, as
the layout tool splits it: wire where buffers and wire take over a quarter
of the data path, clock where the capture clock comes 15 ps or more before
the launch clock, else logic. By unit (worst path's launch, logic and wire
in ps; gates on it; distance in um):

======================  ====  ====  ===============  =====  ======  =====  ====  =====  =====
unit                    regs  ends  classes          worst  launch  logic  wire  gates  um
======================  ====  ====  ===============  =====  ======  =====  ====  =====  =====
u_seq.u_solve_timer     2     24    wire 2           -69.9  85      403    406   10     357
u_xform.g_shared        28    234   logic, clock     -53.7  102     708    92    18     16
u_warp                  17    115   logic, clock     -50.8  119     734    38    16     17
u_phase                 8     45    logic            -47.4  110     746    33    21     16
u_resample              9     49    logic            -43.6  91      765    22    21     11
u_xform.g_rotate        26    140   all three        -43.1  102     702    75    23     24
u_xform.u_share0        9     56    logic, clock     -43.1  96      731    36    20     18
u_seq                   1     16    wire             -36.9  86      316    464   9      335
u_ingest.g_lane         14    29    logic            -36.7  130     740    19    21     6
u_xform.g_tail          13    45    logic, clock     -30.3  101     751    30    20     13
u_divide                3     11    logic, clock     -14.6  131     680    49    15     11
u_xform.g_unit0         2     2     logic            -9.7   74      605    177   14     20
======================  ====  ====  ===============  =====  ======  =====  ====  =====  =====

(wire here counts buffers and wire together.) By class: 92 registers logic,
35 clock, 5 wire (three in the sequencer and two in ``u_xform.g_rotate``);
no macro or port path.

- Logic. The datapaths of the transforms, the warper, the resampler, the
  phase unit, the log units and the divider: 15 to 25 gates, 600 to 790 ps
  of cells, under 50 ps of wire within 6 to 24 um, launched by scan flops
  whose clock-to-output takes 74 to 131 ps. The worst path of
  ``u_xform.g_shared[2]`` runs from ``a_wre[8]`` through 18 gates of the
  complex multiply to ``b_rr_hi[18]``. Of the 4,817 cells on the worst paths
  of the 766 endpoints, 3,447 are LVT and 1,370 RVT; none is SLVT. The
  design as a whole is 84% RVT, and the paths with 0 to 100 ps of slack at
  909 ps, which a new layout can push either way, are mostly RVT (5,538
  RVT and 1,044 LVT cells on the worst paths of those with +50 to +100 ps;
  design review DR-52).
- Clock. 35 of the logic-bound registers lose 15 to 33 ps more because their
  capture clock comes before their launch clock. On top of the tree's skew,
  the 5% OCV derate takes about a tenth of the part of the 250 to 290 ps
  insertion that launch and capture do not share.
- Wire. ``u_seq.warp_start`` and ``u_seq.state`` reach the solve timer's
  count and the status snapshot 335 to 357 um away, through 288 to 316 ps of
  buffers and 118 to 148 ps of wire: release 1.2's ECO put the timer's cells
  in the free space at the west end, away from the sequencer.
- Macro and port: none misses.

How each class closes
~~~~~~~~~~~~~~~~~~~~~

- Synthesis at 909 ps. ``make grade-synth`` (R20) maps the patched RTL for
  the grade's period: 133,212 cells and 48,369.5 um2 with the macros,
  against 132,903 and 48,294.7 at 1,000 ps, and its own estimate of the
  layout misses 909 ps by 94 ps. Synthesis alone does not close the grade.
- Vt in the logic cones. Setup repair after the clock tree and on global
  routes may give logic cells the SLVT flavor (``setup_vts`` in
  ``flow/grade_1g1.tcl``); design and hold repair keep to LVT and RVT. In
  the kit's SS tables, SLVT takes 0.80 to 0.85 of LVT's delay at mid-table
  (NAND2x1 23.7 against 27.9 ps, XOR2xp5 28.9 against 35.6, AO22x1 30.4
  against 37.4, MAJx2 33.9 against 40.9) and RVT 1.24 to 1.31 times it. A
  700 ps LVT path in SLVT gains 105 to 140 ps, twice the worst miss. All
  4,817 cells on the worst paths would be 3.3% of the 146,000 cells; with the
  clock tree's 0.8%, the SLVT share should come to 2 to 6%, against the 28%
  allowed, and the clock tree keeps its SLVT buffers (about 1,100 cells).
  LVT alone is a second lever: the same tree-stage repair on release 1.2's
  database at 909 ps, kept to LVT and RVT, also reached +23.2 ps with about
  15,400 RVT cells turned LVT (an experiment in memory, not a layout;
  DR-52). The grade keeps SLVT, since the cells' leakage is a small part of
  the block's (see Costs).
  The scan flops stay as the scan swap makes them: the flow keeps scan flops
  out of repair, so their launch times above stay, and an SLVT scan flop
  would need a swap of its own followed by the scan flush and the
  equivalence check (DR-53).
- Sizing: the same repair sizes cells within each flavor, as in the part.
- Clock tree: built as the part's (SLVT buffers, clock wires estimated on
  M5, the macros hung on the register tree after it), with the same targets;
  R18 read 248 to 296 ps of insertion at SS and 47.5 ps of skew. The clock
  class is logic-bound too, and closes with the Vt change. The flow keeps
  every tree cell as built, so repair does not change the tree, and the
  flow has no useful-skew step: a clock-bound path that stays would need
  one written (DR-50). The ECO stage corrects a macro's clock lead only
  where it exceeds 9 ps; a late macro clock is covered by the skew target
  and by hold repair at its inputs. The grade's first layout (R21) had one
  such macro 31.5 ps late at FF and 59.8 ps of skew at SS; the second
  (R22) reads leads of 1.6 to 7.4 ps at FF and 41.9 ps of skew at SS.
- Wire: the new layout places the whole patched netlist, timing-driven, so
  the solve timer's cells lie beside the sequencer's; the wire class should
  go with it. If a path stays, the timer's registers get a region next to
  ``u_seq``.
- Ports. The budgets outside the block are absolute, so the block's own
  share of each port path shrinks by 91 ps. An input path starts at the
  outside budget from the mean clock arrival and must reach its register
  before that register's clock arrives, one period later; an output path
  starts with the tree's insertion at its launching register and must leave
  the outside budget before the next edge at the mean arrival. On release
  1.2's layout at 909 ps the target port keeps 48 ps each way and the phase
  port 32 ps (inputs, where ``phs_ready`` enables the 64 ``phs_data``
  registers) and 152 ps (outputs). The grade keeps the same pins, the port
  buffers beside them and the same tree, so these paths keep their share;
  repair sizes the ``phs_ready`` tree if it comes under the margin.
  A new layout re-rolls these margins (the ``tgt_ready`` output, which
  starts at the core reset's synchronizer and runs through its buffers,
  read +221.5 ps at 1 GHz on release 1.0's layout and +137.3 ps on 1.2's),
  and an input path launches at the reference register's late clock with
  no credit for the tree it shares, about 25 ps of OCV (DR-51). Each grade
  layout's port slacks are read again (R21, R22, and the sign-off runs).
- Macro reads: unchanged at four cycles by the RTL. The paths to the macros
  have 234 ps to spare on 1.2's layout, but a new layout moves them: the
  grade's first layout read -46.6 ps to ``u_bank_wka.u_sram1`` at the first
  global route, which repair on global routes closed (DR-55).

Costs
~~~~~

- Hold buffers. Hold does not depend on the period, but faster cells on
  short paths need more padding. Release 1.2 held its hold cells to 0.99% of
  the cell area (own check, R18); the grade should stay under 2%, against
  10%.
- Power at the workload. R18 read 191.6 mW at TT, 116.5 mW of it in the
  macros, with leakage 2.65 mW, of which 2.58 mW is the macros' and 0.075
  mW the standard cells'. Switching and internal power scale with the
  clock, to about 205 to 210 mW at 1.1 GHz. An SLVT cell leaks about ten
  times an LVT one at TT, so a few thousand more SLVT cells add some
  0.02 to 0.03 mW; leakage stays about 2.7 mW (DR-54). IR drop grows with
  the current, about 10%, from 0.42% of 3%. Sign-off's power run takes its
  activity from the bench at the grade's clock (the grade's design
  description gives ``clk`` 0.909 ns; DR-49).
- Area. The flavors share footprints, so Vt changes cost no area; sizing
  and hold padding add about 1 to 3% of cell area at the same outline. The
  own utilization check holds the placed design to 52%; the grade's placed
  design reads 51.8%, which leaves about 0.8% of the cell area for any
  fall-back that adds cells before placement (DR-56).
- Pins. The floorplan takes every signal pin from the committed extract of
  release 1.2's final layout (``pin_def`` in ``flow/grade_1g1.tcl``), and
  stops if one comes out otherwise; placing them anew from the grade's
  netlist moved 14 of them in the first layout (DR-48).

If the grade is not reached
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A class that stays after the Vt change gets, one at a time and each on a
cause read in its paths: synthesis at a higher effort (about 3% of the
period, by the synthesis tool's own estimate); SLVT scan flops for the launching registers
of the logic class (74 to 131 ps of launch); and useful skew for the clock
class. A class that three such attempts leave failing stays open in
``signoff/pending`` with the shortest period reached and what limits it.

Spare cells
-----------

Release 1.4 is release 1.3 with pools of spare cells in the free sites of its
final layout, so that a later logic fix can be made in the metal and via
masks alone. Such a change keeps every cell and filler where it is (sign-off's
frozen check with ``base_layers``), so every gate, flop, buffer and constant
that it needs must already stand nearby. No 1.3 cell moves, changes or goes,
and the clock trees stay as they are.

What a change needs
~~~~~~~~~~~~~~~~~~~

The changes this design can expect are small: a decode or a flag beside a
counter (two to four gates and a flop), a register bit (a flop, and a gate
for its synchronous reset or a mux for its enable), a gate in a valid or
ready path, and a fix in a crossing (a flop or two). A register here resets
synchronously through its D logic, so a new core or ring register is a scan
flop plus a NOR2 or AND-OR gate with the domain's synchronized reset. Only
the reset synchronizers have asynchronous flops. The library has no mux
cell, so a mux is an AO22 with an inverter on its select.

Release 1.2's change, the solve time, is one measure of a larger fix. It
added 613 cells to release 1.1 (run R19): 183 buffers (mostly hold repair),
155 AND-OR cells, 127 inverters, 84 flops, 61 NAND, NOR, AND or OR gates
and 3 XOR gates. A change of that size is rare late in a project, and most
of it was placed in one corner of the die, so the pools are sized for
coverage rather than for one large change. Together they hold about as many
cells of each class as that change used, and many more of the small gates
that a short fix takes.

How near a spare must be
~~~~~~~~~~~~~~~~~~~~~~~~

A change costs time on the path it joins: the spare gate itself, and the
wire from the logic to the spare and back. At 909 ps and SS, 95.7% or more of
every logic unit's setup endpoints have at least 100 ps of slack (R24, the
sign-off command's own extraction):

==============  =========  ==========  ===============
unit            endpoints  10th pct.   share >= 100 ps
==============  =========  ==========  ===============
u_xform         50,258     240 ps      98.3%
u_ingest        4,374      168 ps      98.7%
u_warp          3,694      132 ps      95.7%
u_resample      2,512      212 ps      97.1%
u_phase         1,532      139 ps      95.9%
u_seq           583        218 ps      100%
u_divide        506        127 ps      95.7%
u_ring          358        719 ps      100%
memory banks    9,980      237 ps      100%
==============  =========  ==========  ===============

We therefore budget a change at 100 ps of SS delay. One spare gate takes
about 30 ps, which leaves 70 ps for the two wire legs, 35 ps each. An x1
LVT driver (INVx1, NAND2x1) has about 5 kOhm of drive at SS, and the signal
wires are estimated at 32 Ohm/um and 0.173 fF/um. A leg of length d then
adds about 0.88 d ps for the driver and 0.0028 d^2 ps for the wire itself,
so 35 ps allows d = 35 um. A spare gate of each kind must therefore be
within 35 um (Manhattan, centre to centre) of every standard cell and of the
target, phase and ring port pins. A new flop starts and ends paths of its
own, so each of its legs can take the whole 70 ps, which allows 60 um. The
spare asynchronous flops serve the reset synchronizers alone and stand
within 20 um of their flops.

The estimate has limits. The leg from the 1.3 logic to the spare is driven
by a 1.3 cell, and a weaker one, such as an RVT flop's output, takes about
47 ps at 35 um. A route on M2 (46 Ohm/um, 0.185 fF/um) takes about 38 ps. The
1,214 endpoints (1.6%) under 100 ps at SS need a change planned on their
own path, with the SLVT spares. The phase port's input ``phs_ready`` has
91.8 ps. The ring runs on a 10 ns clock, so a ring change can take spares
from further away than these bounds.

The pools
~~~~~~~~~

There are three classes of pool. Gate pools are dense and hold the small
gates, flop pools hold the flops and the less common gates, and one reset
pool stands beside each reset synchronizer:

=====  ======  ==========================================================  ========
class  radius  cells in each pool                                          pool um2
=====  ======  ==========================================================  ========
g      35 um   two INVx1, BUFx2, two NAND2x1, NOR2x1, AOI22x1, OAI22x1,    1.24
               XOR2x1, AO22x1 (LVT), INVx1, NAND2x1 (SLVT), TIELO, TIEHI
f      60 um   four SDFHx1 (RVT), INVx2, BUFx4, NAND2x1, NOR2x1, XNOR2x1    2.17
               (LVT), BUFx2 (SLVT), two TIELO, TIEHI
r      20 um   two DFFASRHQNx1 (RVT), TIELO, TIEHI                          0.85
=====  ======  ==========================================================  ========

The gates are LVT, the logic's faster flavor, and each gate pool adds an SLVT
inverter and NAND2 for a fix on a path near the limit. A Vt cannot change in
a metal-only change, so these are the flavors a change can use. The flops
are RVT, as are 34,786 of the design's 35,261 SDFHx1, so a spare flop's
clock-to-output and hold match its neighbours'. Two of the core reset
synchronizer's three flops are SLVT, so a spare asynchronous flop there is
slower than the one it would replace. The cell sizes are those that the flow
itself uses: the xp sizes are kept out of synthesis and repair, and so out of
the pools.

The pools are placed by ``flow/spares_plan.py`` on 1.3's final DEF. Each
class starts with one row of pools along the middle of each band, spaced so
that the band's edges are within reach. A greedy cover then adds a pool where
it reaches the most cells still out of reach (the channels, the island and
the band ends), and pools that the others make unnecessary are removed. The
planner aims at the radius less 5 um, which is room for legalization. A
pool's centre must have two and a half times the pool's width free within
6 um in its own row and the rows above and below. A reset pool stands at the
free site nearest its synchronizer's flops.

On 1.3's layout this gives 89 gate pools, 32 flop pools and 2 reset pools:
1,392 spare cells and 278 tie cells, 181.5 um2 in all. By class they are
132 flops, 153 buffers, 299 inverters, 420 NAND and NOR gates, 267 AND-OR
cells (a third of them AO22 for muxes) and 121 XOR or XNOR gates. Release
1.3's placed design took 24,487 um2 of cells and 28,090 um2 of macros,
51.80% of the 101,506 um2 core. With the pools it takes 51.98%, under the
52% limit, so no area had to be recovered.

A pool holds one or two cells of each kind, so a change that needs several
gates of one kind (a four-bit field with enable muxes, say) takes the others
from the next pools, up to about 60 to 80 um away. A field of more than four
new flops takes flops from two or more flop pools. The register ring has one
flop pool (four flops) within 60 um of all its flops.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every spare input is on a tie cell of its own pool, at most 16 inputs to a
tie, and outputs are open. A tie net holds only its tie and spare inputs of
its pool, so no spare pin is on a 1.3 net. Every pool has a TIELO and a
TIEHI, so a change finds both constants nearby (a NAND2 used as an inverter
keeps one input on the TIEHI). The inputs of the NAND2, AOI22 and AO22
spares are tied high and all others low, except the asynchronous flops'
SETN and RESETN, which are tied high so that the flops are neither set nor
reset. The kit's ties have no fanout or load limit in their views. The limit
of 16 keeps a tie net within its pool.

The spare flops' clocks are tied low as well, and the flops are on no clock
tree. This keeps 1.3's trees exactly, cell for cell (sign-off's frozen check
holds ``clock_tree``, with the spares listed as new cells), so insertion,
skew and hold stay 1.3's, and the flops draw no clock power. A tied flop can
also take whichever clock and clock gate a change needs, while one on a tree
would be on one leaf already. The cost comes when a change uses a flop: its
clock pin then joins the nearest leaf net of the clock it needs. The
alternative, every spare flop on the nearest leaf now, was measured on the
1.4 layout (``make spares-clock-probe``, with the new wires routed and
extracted; run R26): skew rises by 0.5 ps at SS and not at FF, worst hold
and setup stay, and power at TT rises by at most 0.18 mW. Both choices are
cheap, so the one that keeps the trees as signed off is taken.

A spare scan flop keeps SE, SI and D on its tie. A change that uses one
stitches it into a chain of its clock between two neighbouring chain flops:
SI takes the first one's QN net, the second one's SI takes the spare's QN,
and SE joins the nearest net of the scan-enable tree, all in metal. The chain
grows by one flop and, because SDFHx1 gives QN, inverts once more. The scan
flush counts every scan flop but the spares whose SE is still on a tie (from
the spare table), so a stitched spare counts, and the chain list of the scan
stitch must be updated with it.

Names and hand-off
~~~~~~~~~~~~~~~~~~

A spare is named ``spare_<pool>_<kind><n>`` (for example ``spare_g07_nand20``
or ``spare_f03_sdfh2``), a tie cell ``spare_<pool>_tie<lo|hi><n>`` and its net
``spare_<pool>_<lo|hi><n>``. Pools are ``g00`` to ``g88``, ``f00`` to ``f31``,
``rcore`` and ``rring``. The spares are placed FIXED so that no later
legalization moves them. ``make spares-table`` writes the hand-off spare
table (``langen_ffs.spares.tsv``) from the final database, with each cell's
master, place, pool and the tie net of each input.

Goals of the change
~~~~~~~~~~~~~~~~~~~

The frozen check starts from 1.3's final database and keeps ports, pins,
pin order, outline, placement, logic and the clock trees. The goals were
set from this plan before the first whole sign-off run: at most 1,690 cells
added (the pools' 1,670 and up to 20 from repair), none removed, moved or
resized, and at most 544 nets rerouted. The last counts every added net (278
tie nets and up to 20 of repair) and the 1.3 nets that the router moves to
reach the new pins, at most two beside each of the 123 pools. A run of the
frozen check alone on the first prototype read 83 such nets for 121 pools.

Overrun flag in metal
---------------------

Release 1.5 is release 1.4 with the overrun flag (``err_overrun``, Langen-FFS
interface, section Solve-time overrun) built from 25 of its spare cells in
the metal and via masks alone. Every cell, tap and filler of 1.4 stays where
it is and keeps its master, so sign-off's frozen check holds
``base_layers``. The change needs three registers and the logic around them:

======================  ============  =====  ==========================================
register                clock         reset  next value
======================  ============  =====  ==========================================
``err_overrun``         ``clk``       core   set on the count edge of a frame whose
                                             ``E - S`` is over 100,000 cycles
``status_err_overrun``  ``clk``       none   ``err_overrun`` on ``begin_exchange``
``snap_err_overrun``    ``ring_clk``  ring   ``status_err_overrun`` on ``capture``
======================  ============  =====  ==========================================

The sequencer's solve timer holds ``E - S`` in ``cur_cycles`` while the
frame's count edge is high, so the set term is that edge and
``cur_cycles > 100,000``. With 100,000 = 0x186A0 the compare is
``c16 c15 (c14 + c13 + c12 + c11 + c10 c9 (c8 + c7 (c6 + c5 (c4 + c3 + c2 +
c1 + c0))))``, where ``ci`` is bit i of ``cur_cycles``. The counter stops at
131,071, which is over the limit as well. The exchange compares the flag
with its sent copy inside the term that says the status is unchanged, and
the ring's bit 34 takes ``snap_err_overrun`` where it took 0.

Where it joins 1.4
~~~~~~~~~~~~~~~~~~

The change list (``flow/overrun_changes.tcl``) finds every 1.4 net from a
named register and checks the cell that it expects there, so a layout that
differs stops the change instead of wiring it wrong
(``tests/cases/overrun_count_gate.tcl`` shows one such stop):

==========================  ===============================================================
1.4 signal                  found as
==========================  ===============================================================
``ci`` and ``ni``           the output of the inverter on the QN of
                            ``u_seq.u_solve_timer.cur_cycles[i]``, and that QN
count edge                  B2 of the AO32 at ``u_seq.frame_count[0]``'s D, the gate that
                            toggles the count (its B1 is the counter's QN)
``begin_exchange``, hold    A1 and B2 of the AO32 at ``u_seq.status_err_no_eig``'s D
status unchanged            the first AND input of the AO31 behind ``begin_exchange``
                            whose fan-in reaches ``u_seq.status_frame_count``
``capture``, ring hold      B1 and A1 of the AO32 at ``u_ring.snap_err_no_eig``'s D (the
                            hold term is low in a ring reset)
bit 34's load               the NOR2 at ``u_ring.shift[34]``'s D, with ``shift[33]``'s QN
                            and ``ring_sel``'s inverter on its inputs
core reset                  the net of the reset tree from ``u_rst_core.rst_out_n`` that is
                            high in reset and nearest the flag
==========================  ===============================================================

The timer, the sent status and the ring's copies all lie at the west end of
the north band, between x = 26 and 42 um, and the pools around them reach
from x = 13 to 56 um. The longest new net is ``u_seq.err_overrun_n`` at
about 80 um. The crossing from the sent flag to the ring's copy runs through
an inverter and the AO22 in about 80 um of wire, against the 909 ps
``set_max_delay`` that bounds every path between the two clocks. No new net
needs a buffer at the sign-off slew, capacitance and fanout limits, and the
1.4 nets that gain a load keep their drivers.

Gates and spares
~~~~~~~~~~~~~~~~

Each gate takes the free spare of its cell nearest the mean of its
connections, with a 1.4 net met at its pin nearest the gate's other
connections. SLVT NAND2 count 15 um farther than LVT, so that they stay for
tight paths. The set path has the least slack, so ``set_n`` and ``flag_d``
are placed first, beside the flag's flop, and the compare works back from
them. An AOI22 or OAI22 with one pair on a tie serves as an AOI21 or OAI21,
and an AO22 with B1 low as an AND2. Most stages invert, so the compare
alternates between ``ci`` and ``ni``. On 1.4's layout the list gives
(run R30):

=============  ======  =====================================  ===========  =========
gate           cell    function                               spare        from mean
=============  ======  =====================================  ===========  =========
set_n          NAND2   not (count edge and over)              f01          2.2 um
flag_d         AOI22   (err_overrun + set) and not reset      g04          14.9 um
low_01         NAND2   c0 + c1                                g04          14.7 um
low_23         NAND2   c2 + c3                                g04          16.7 um
low_03         NOR2    not (c0 + .. + c3)                     g04          1.5 um
low_04         NAND2   c0 + .. + c4                           g04 (SLVT)   4.6 um
above_6        AOI22   not (c6 + c5 low_04)                   g06          24.6 um
above_8        OAI22   c8 + c7 (c6 + c5 low_04)               g04          13.3 um
both_910       NOR2    c9 c10                                 f01          0.6 um
above_10       NAND2   not (c10 c9 above_8)                   g01          25.8 um
any_1314       NAND2   c13 + c14                              g06          24.4 um
any_1112       NAND2   c11 + c12                              g06          26.6 um
none_1114      NOR2    not (c11 + .. + c14)                   g06          0.9 um
not_1516       NAND2   not (c15 c16)                          g01          33.3 um
over           AOI22   cur_cycles > 100,000                   g01          18.1 um
sent_d         OAI22   begin_exchange ? err_overrun : held    g01          28.3 um
sent_true      INV     status_err_overrun                     g04          11.7 um
same           XOR2    err_overrun = status_err_overrun       g04          5.2 um
unchanged      AO22    unchanged term and same                g04          9.6 um
snap_true      INV     snap_err_overrun                       g04          12.2 um
snap_d         AO22    capture ? sent : (hold and snap)       g01          24.1 um
bit34          OAI22   ring_sel ? shift[33] : snap            g06          30.1 um
=============  ======  =====================================  ===========  =========

``same`` is an XOR2 of the flag's QN and the sent copy's true value, which
is the XNOR of the two flags, so the flop pool's single XNOR2 stays free.
The three registers are flops 2, 3 and 0 of pool f01 (SDFHx1, RVT), within
5 um of the timer's flops and 10 to 15 um of the sent status and the ring's
copies.

The change uses most of g04 and f01 and part of g06 and g01. Around the
timer it leaves the SLVT NAND2 of g06 and g01, the NOR2 and XOR2 of g01 and
every buffer and inverter within 35 um, and f01's fourth flop and XNOR2.
The nearest free AOI22 and OAI22 are then in g02, about 40 um from the
timer, so a later change there would take its AND-OR gates from beyond the
gate radius.

Timing
~~~~~~

Section Spare cells budgets about 30 ps for a gate and 0.88 ps per um of
leg at SS. Each new path, with the slack of the 1.4 signal that it joins
(1.4's final database, the back end's own extraction, 909 ps), the cells and
legs that it adds, the estimate, and the slack after the change (R30):

=================================  =========  ==================  ============  =========
path                               1.4        added               estimate      R30
=================================  =========  ==================  ============  =========
count edge to ``err_overrun``      +272.2 ps  2 gates, 34 um      +182 ps       +267.8 ps
``cur_cycles`` to ``err_overrun``  new        10 gates, 148 um    +394 ps       +403.0 ps
status unchanged to sent status    +292.6 ps  AO22, 31 um         +236 ps       +246.8 ps
the flags to the compare           new        INV, XOR2, 16 um    over +236 ps  +447.1 ps
``err_overrun`` to its sent copy   new        OAI22, 63 um        +739 ps       +634.5 ps
sent copy to the ring              909 ps     INV, AO22, 62 um    +709 ps       +617.6 ps
=================================  =========  ==================  ============  =========

A new path's estimate is 909 ps less about 25 ps of setup, 60 ps of
clock-to-output and the added cells and legs. A joined path's estimate
takes the 1.4 slack less the added cells and legs, and leaves out the
1.4 gate that the new path no longer passes, so it errs low. The flags
reach ``same`` within about 130 ps, long before the unchanged term's own
inputs, so the compare is bounded by the unchanged term's row. The 1.4
paths of the nets that gained a load lose up to 28 ps, the least slack
among them being ``cur_cycles[2]`` to ``cur_cycles[1]`` at +189.7 ps (1.4:
+217.2 ps). Hold at FF is at least +24.4 ps on every path through a moved
pin or a used spare, the least on the new scan link into
``status_err_overrun``. The same pins had at least +23.0 ps in 1.4. The block's worst setup at SS (+25.4 ps) and hold
at FF (+4.9 ps) in the back end's timing are 1.4's paths, and do not move.

Clocks, reset and scan
~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs on the ungated ``clk``, so ``err_overrun`` and
``status_err_overrun`` join ``clock_tap_net_channel0_north``, the leaf of
the timer's own flops, and ``snap_err_overrun`` joins
``clknet_leaf_2_ring_clk``, the leaf of the ring flop nearest it. Each
takes the leaf of the nearest flop of its own unit. A clock pin adds about
1 fF to a leaf, which R26 measured as 0.5 ps of skew for every spare flop at
once.

Every register resets through its D logic as its neighbours do:
``err_overrun`` through ``flag_d`` with the core reset, ``snap_err_overrun``
through the ring's hold term, which is low in a ring reset while
``capture`` is low too, and ``status_err_overrun`` not at all, as the other
sent flags.

Each flop is stitched into a chain of its own clock, between two flops of
the same leaf whose link it lengthens least. SI takes the first flop's QN
net, the second flop's SI takes the spare's QN, and SE takes the
scan-enable net of the nearest flop. A clock's chains must stay within one
flop of each other, so each spare takes a link on a chain that is now the
shortest of its clock. ``err_overrun`` goes into chain 5 between
``next_cycles[11]`` and ``next_cycles[13]``, ``status_err_overrun`` into
chain 6 between ``solve_time[2]`` and ``cur_cycles[6]``, and
``snap_err_overrun`` into chain 8 between ``copy_phase_scale[7]`` and
``snap_solve_time[6]``. Chains 5 and 6 grow from 4,419 to 4,420 flops, as
long as chain 7, and chain 8 from 161 to 162 (and its polarity turns). The
scan flush counts the three stitched spares. ``scripts/scan_chains.py`` traces the chains in the
final netlist, writes the hand-off's chain list, and compares it with 1.3's
with each stitched spare after the flop whose QN its SI took. In shift mode
the new links have at least +24.4 ps of hold at FF.

The change and its goals
~~~~~~~~~~~~~~~~~~~~~~~~

The change is 96 pin moves on 31 cells (the 25 spares and six 1.4 cells),
with 68 nets touched, 25 of them new. The new nets carry their registers'
names (``u_seq.err_overrun_n``, ``u_seq.status_err_overrun_n``,
``u_ring.snap_err_overrun_n``), so that the crossing list can name the sent
flag, and the logic's nets begin with ``u_seq.overrun_`` or
``u_ring.overrun_``. The moved 1.4 pins are the two loads of the unchanged
term, the D of ``u_ring.shift[34]`` and the SI of the three flops after the
stitched spares. The NOR2 that fed bit 34 keeps its inputs and drives
nothing, and the TIEHI of f01 is left with no load.

The frozen check starts from 1.4's final database and keeps ports, pins,
pin order, outline, placement and ``base_layers``. The router reroutes the
touched nets between M2 and M7, and its vias onto the cells' pins count on
M1, so ``layers`` holds M8, M9, V7 and V8. The goals were set from this plan
before the first whole sign-off run: no cell added, removed, moved or
resized, and at most 80 nets rerouted, the 68 touched nets and up to 12 1.4
nets that the router moves beside them. A frozen check alone on the first
version of the list read 71 for 68 touched nets.

Reset assertion in metal
------------------------

Release 1.6 is release 1.5 with the two late resets of section Clocks,
resets and modes, built from the two spare flops of the reset pools and one
AO22 in the metal and via masks alone. In 1.5 the ring's configuration copy
had the ring reset in its load enable (``capture``), and every register
without a reset behind the six clock gates had the core reset in its gate's
enable, both straight from a synchronizer's output. Each of these now takes a register
that follows the synchronizer's output one edge later:

=========================  ============  ===========================  ===========================
register                   clock         next value                   spare
=========================  ============  ===========================  ===========================
``gate_rst_n``             ``clk``       ``core_rst_n``               ``spare_rcore_dffasr0``
``u_ring.handshake_rst``   ``ring_clk``  not ``rst_n`` of the ring    ``spare_rring_dffasr0``
=========================  ============  ===========================  ===========================

The spares are DFFASRHQNx1 with SETN and RESETN left on their pool's TIEHI,
so they are plain flops, within 12 um of the synchronizer whose clock net
and output they take. The forcing rises one edge later than before and
falls on the same edge, the copy's release edge, as before. A reset
synchronizer's flops are not on a scan chain, and neither are these two.

``handshake_rst`` samples the reset as it asserts, so it can miss that edge
and catch the reset on the next one. On that next edge a capture could still
load the copy, from configuration registers that the reset's first edge may
have left mixed. The acknowledge therefore keeps the ring's own reset beside
the late one, so that it never rises with such a copy. Its D goes through a
free AO22 (``spare_g06_mux20``, 22.3 um from ``cfg_ack``) with B1 low, as an
AND2 of 1.5's D and the ring's reset. The acknowledge is a register that
the reset clears, so the reset's assertion may reach it.

Where it joins 1.5
~~~~~~~~~~~~~~~~~~

The change list (``flow/reset_changes.tcl``) walks each synchronizer's reset
tree through its buffers and inverters, with each net's polarity, and
follows every branch to the registers, clock gates and ports that it
reaches. A pin that it moves must have the polarity that its new net has,
so a layout that differs stops the change instead of wiring it wrong
(``tests/cases/reset_forcing_polarity.tcl`` shows one such stop):

============================  ===========================================================
moves to                      pins
============================  ===========================================================
``gate_force``, the QN of     every branch of the copy tree from ``u_rst_core.rst_copy_n``
``gate_rst_n``                that reaches clock gates alone, taken at its root (eight pins:
                              B1 and B2 of the AO32s before the phase and the divide and
                              transform gates, B of the AO21 and B1 and B2 of the AO32
                              before the resample and warp gates, and the inverter that
                              starts the two-inverter branch to the ingest gate's OR4)
``u_ring.handshake_rst_n``,   every load of the ring's reset tree from
the QN of ``handshake_rst``   ``u_rst_ring.rst_out_n`` that reaches only the acknowledge,
                              the copy and the snapshot registers (16 pins: the AND2 of
                              ``cfg_ack``'s D, which also feeds ``capture``, the AND2 of
                              the snapshot's shared hold term, which 1.5's
                              ``snap_err_overrun`` uses too, A2 of the AO32s of twelve
                              ``snap_solve_time`` bits and A1 and B1 of
                              ``snap_err_restart``'s AO32)
``u_ring.ack_d``, the AO22's  D of ``cfg_ack``, whose old net and the ring's reset net
output                        nearest it go to the AO22's A1 and A2
============================  ===========================================================

The port gates' branch of the copy tree stays, so ``tgt_ready``,
``phs_valid``, ``phs_first`` and ``ring_out`` still fall at once. The ring
registers that the reset clears (configuration, frame count, ``err_ring``)
keep the ring's reset. ``gate_rst_n`` takes the net of ``core_rst_n`` nearest
its spare, which is the D net of ``u_rst_core.rst_copy_n``, and
``handshake_rst`` the QN of ``u_rst_ring.rst_out_n``.

Timing
~~~~~~

The forcing paths start at ``gate_rst_n``, an RVT flop, instead of the SLVT
copy flop and its SLVT buffer, and ``gate_force`` carries eight loads over
about 60 um. Their least slack at SS (909 ps, the back end's own
extraction) falls from +246.0 ps to +136.3 ps, into
``u_cg_xform``'s gate in channel 1 south, which is still far above the
block's worst path (+31.6 ps). The port gates' paths gain 14 ps, since their
buffer lost loads, and the handshake's paths run on the 10 ns ring clock.
Hold at FF is at least +22.6 ps on every path through a moved pin or a used
spare, the least from ``rst_out_n`` of the ring into ``handshake_rst`` on
the same leaf (run R34).

The check and the goals
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_reset_cones.py`` reads the final netlist with the Liberty
functions of its cells, bus pins included. It takes every flop whose clear
or preset comes from a named reset port as a reset source, at its value in
reset, and stops if a clear or preset comes from anything but such a port,
a tie, buffers and inverters. It then finds every register and macro whose
data inputs, or whose clock gates' enables, a source reaches through logic.
Each must be cleared by that reset: on one of the two edges after the one
that the assertion falls near, its clock must run and its next state be a
constant, in three-valued logic with every other input unknown. A reset
input held low for one period (Langen-FFS interface, section Resets) keeps
the synchronizer's output low on those two edges. The edge of the assertion
itself does not count, because a register may sample the assertion there
or not. A register cleared on the first counted edge holds its value on the
second, so a gated register behind the late forcing is cleared on the
second. A register may take a reset port only through its synchronizer.

On 1.5's netlist the copy's 37 registers fail through their data logic and
30,411 registers behind the clock gates through their gates' enables. On
1.6's netlist 1,296 registers have a reset's assertion in their cone, and
every one is cleared. Three copies of 1.6's netlist with one fault each
must fail as well (``tests/cases/reset_cone_cases.py``): a macro address bit
on the core reset, a copy flop on the ring's reset port, and the ring
synchronizer's clears through an AND2. The check leaves out the scan mode
(``scan_en`` low), stops at every register, so that it does not follow one
late-reset register into the logic that it feeds, and follows a clock from
a gate back through buffers and inverters alone. The three-valued logic can
miss a constant that rests on reconverging inputs, which would show as a
false failure.

The change is 35 pin moves on 24 cells (the three spares and 21 cells of
1.5), with 15 nets touched, three of them new. The frozen check starts from
1.5's final database and keeps ports, pins, pin order, outline, placement
and ``base_layers``, with M8, M9, V7 and V8 held, as for 1.5. The goals were
set from this plan before the first whole sign-off run: no cell added,
removed, moved or resized, and at most 27 nets rerouted, the 15 touched nets
and up to 12 nets that the router moves beside them.

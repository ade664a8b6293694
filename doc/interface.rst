Langen-FFS interface
====================

This page gives what is seen at the ports of ``langen_ffs``: the pins, the
protocols, the register ring and what happens wherever two requests meet. The
function behind it is in the Langen-FFS specification. A testbench can be written from these
two pages alone.

Ports
-----

=================  =====  ======  ============  ========================================
port               dir    width   clock         function
=================  =====  ======  ============  ========================================
``clk``            in     1                     core clock, 1.0 GHz
``rst_n``          in     1       async         core reset, active low
``tgt_valid``      in     1       clk           target beat valid
``tgt_first``      in     1       clk           beat 0 of a frame
``tgt_data``       in     64      clk           four 16-bit points, point 0 in bits 15:0
``tgt_ready``      out    1       clk           the block takes the beat
``phs_valid``      out    1       clk           phase beat valid
``phs_first``      out    1       clk           beat 0 of an output frame
``phs_data``       out    64      clk           four 16-bit phase points, point 0 in 15:0
``phs_ready``      in     1       clk           the receiver takes the beat
``ring_clk``       in     1                     register ring clock, 100 MHz
``rst_ring_n``     in     1       async         ring reset, active low
``ring_sel``       in     1       ring_clk      frame select
``ring_in``        in     1       ring_clk      serial data in, most significant bit first
``ring_out``       out    1       ring_clk      serial status out, most significant bit first
``scan_en``        in     1       both          scan shift enable
``scan_in``        in     9       both          chains 7:0 on clk, chain 8 on ring_clk
``scan_out``       out    9       both          chain outputs
=================  =====  ======  ============  ========================================

Both data ports use valid/ready: a beat moves on a rising ``clk`` edge where
valid and ready are both high. Once ``phs_valid`` is high, ``phs_data`` and
``phs_first`` hold until the beat moves or the core is reset. Points are in
raster order: row 0 first, ``x`` ascending within a row. A frame is 2,048
beats. While a frame loads, ``tgt_ready`` stays high, and with ``phs_ready``
high an output frame's 2,048 beats come on consecutive ``clk`` cycles.

Target port
-----------

A frame opens with a beat that has ``tgt_first`` high. Beats with ``tgt_first``
low while no frame is open are taken and discarded. After taking the first beat,
the block lowers ``tgt_ready`` until it has fetched the ring's configuration for
that frame (two to four ``ring_clk`` periods, and up to eleven when another
exchange is under way). The configuration decides what the frame is:

- ``EIG_LOAD`` = 1: an eigenvalue frame. Its points are stored raw in EIG.
  Point ``(x, y)`` of an eigenvalue frame holds the entry for
  ``(kx, ky) = (x, y)`` (Langen-FFS specification, section Divider, P3). The
  eigenvalue-valid flag clears before the frame's second beat is taken, so a
  frame cut after its first beat leaves no valid grid. The flag sets when the
  last beat is stored. No solve follows.
- ``EIG_LOAD`` = 0 and a valid grid: a target frame. Its points are converted
  to log density and stored in TGT. When its last beat is stored,
  ``tgt_ready`` stays low until that frame's solve has issued its last target
  read, in its last step.
- ``EIG_LOAD`` = 0 and no valid grid: the frame is dropped. Its beats are
  taken and discarded, and the error flag ``err_no_eig`` sets.

A solve starts when its frame is stored, the grid is valid, and the previous
frame's output has sent its last beat. It runs ``STEPS`` steps and one output
pass. The phase frame then appears on the phase port.

Phase port
----------

Each solve sends one frame of 2,048 beats, the first with ``phs_first`` high.
``phs_ready`` can be low for any time. The output stalls, and the next solve
waits for the output to end, although the next frame may already be loading.
A receiver that sees ``phs_first`` in the middle of a frame must drop the
partial frame, which happens only after a core reset.

Phase point ``(x, y)`` is ``((h q) >> 8) mod 2^16`` (Langen-FFS specification, section Phase, P6). At
``STEPS`` = 4 and with ``phs_ready`` high, the last phase beat comes at most
100,000 ``clk`` cycles after the last target beat, for any frame.

Register ring
-------------

The ring is a 40-bit shift register on ``ring_clk``. While ``ring_sel`` is low,
the ring loads its status word into the shift register on every rising edge.
While ``ring_sel`` is high, each rising edge shifts ``ring_in`` into bit 0 and
``ring_out`` shows bit 39. A host therefore reads status bit 39 before the
first shift edge and status bit ``39 - k`` after ``k`` edges, and after 40 edges
the register holds the 40 bits it shifted in, the first one in bit 39.

When ``ring_sel`` is sampled low after exactly 40 edges with it high, the
configuration fields take the shifted word. A frame of any other length, or
one with ``STEPS`` = 0, changes nothing and sets ``err_ring``. The ring counts
no edge before the third ``ring_clk`` edge after ``rst_ring_n`` rises, so a
40-edge frame begun earlier has the wrong length and sets ``err_ring``.

Configuration word (written):

========  ===============  ========  ==========================================
bits      field            default   meaning
========  ===============  ========  ==========================================
39:36     ``STEPS``        4         linearization steps, 1 to 15
35        ``EIG_LOAD``     0         each frame is an eigenvalue grid while set
34:32     reserved         0         ignored
31:16     ``DISP_SCALE``   0x2000    displacement scale ``d``, u4.12
15:0      ``PHASE_SCALE``  0x0100    phase scale ``q``, u8.8
========  ===============  ========  ==========================================

Status word (read):

========  ================  ===============================================
bits      field             meaning
========  ================  ===============================================
39        ``busy``          a stored frame waits for, or is in, its solve
                            or output
38        ``eig_valid``     a complete eigenvalue grid is stored
37        ``err_restart``   a ``tgt_first`` came inside a frame
36        ``err_no_eig``    a target frame was dropped for want of a grid
35        ``err_ring``      a ring frame had the wrong length or ``STEPS`` = 0
34        ``err_overrun``   an output frame took more than 100,000 ``clk``
                            cycles (section Solve-time overrun)
33:32     0
31:16     ``frame_count``   output frames completed since the core reset
15:0      ``solve_time``    half the solve time of the last output frame,
                            in ``clk`` cycles, saturating at 0xFFFF
========  ================  ===============================================

The error flags ``err_restart``, ``err_no_eig``, ``err_ring`` and
``err_overrun`` are sticky until the reset of their own domain (``err_ring``
is the ring's, the others the core's). ``err_ring`` sets on the edge that ends
the frame and shows in the status word loaded on the next edge. Release 1.1
reads 0 in bits 15:0, and releases 1.4 and earlier read 0 in bit 34.

Solve time
~~~~~~~~~~

``solve_time`` is ``min(floor((E - S) / 2), 0xFFFF)``, where ``S`` is the
``clk`` edge on which a target frame's last beat (beat 2,047) moves, and
``E`` the edge on which the last beat of that frame's phase frame moves
(``phs_valid`` and ``phs_ready`` high). ``E - S`` is the solve time of the
Langen-FFS specification, section Solve time, and below 0xFFFF twice
``solve_time`` is ``E - S`` or one less.

- A frame that is stored while the previous frame is still in its solve or
  output counts from its own last target beat, so its wait is included.
- Eigenvalue frames, dropped frames and frames abandoned by a ``tgt_first``
  start no count and leave the field unchanged.
- The core's field changes on the edge after ``E``, the same edge on which
  ``frame_count`` counts that frame, so every status word carries a
  ``frame_count`` and the ``solve_time`` of the frame it counted last. The
  ring's status word follows with the next exchange.
- From 131,070 cycles on, which a frame at ``STEPS`` = 4 with ``phs_ready``
  high never reaches, it reads 0xFFFF.
- A core reset clears it to 0 with ``frame_count``. A frame is not reported
  when its count edge, the edge after ``E``, comes while the core is in
  reset, even if its last phase beat has moved. A ring reset alone clears only the
  ring's copy, and the next exchange brings the core's value back.

Example: a frame whose last target beat moves on edge 5,000 and whose last
phase beat moves on edge 89,501 took 84,501 cycles and reads 42,250
(0xA50A).

Solve-time overrun
~~~~~~~~~~~~~~~~~~

``err_overrun`` tells the host that a frame missed the solve-time limit of
the Langen-FFS specification (section Solve time), so the host need not read
``solve_time`` after every frame. It sets when an output frame is counted
whose ``E - S`` is more than 100,000 cycles, with ``E`` and ``S`` as in the
section above. It sets on the edge after ``E``, the edge on which
``frame_count`` counts that frame, so every status word that carries the
frame's count also carries its flag.

- A frame of exactly 100,000 cycles leaves the flag as it was. One of 100,001
  cycles sets it.
- A frame of 131,070 cycles or more sets it, although ``solve_time`` then
  reads 0xFFFF.
- Only a counted frame can set it. Eigenvalue frames, dropped frames, frames
  abandoned by a ``tgt_first`` or cut by a core reset, and a frame whose
  count edge comes while the core is in reset never set it.
- Once set it stays set until the core's reset, which clears it with the
  other core flags. Later frames within the limit do not clear it.
- Configuration bits 34:32 stay reserved and ignored, so no ring write sets
  or clears it.

The flag reaches the ring's status word through the same exchange as the
other core flags (section Configuration and status handshake).

Example: a frame whose last target beat moves on edge 5,000 and whose last
phase beat moves on edge 105,001 took 100,001 cycles. On edge 105,002
``frame_count`` counts it, ``solve_time`` becomes 50,000 (0xC350) and
``err_overrun`` sets. Had the last phase beat moved on edge 105,000, the
frame would have taken exactly 100,000 cycles and the flag would stay clear.
Note that ``solve_time`` reads 50,000 in both cases, because it halves the
count, so only the flag tells the two frames apart.

Configuration and status handshake
----------------------------------

The core fetches the configuration through a four-phase handshake. The core
raises a request. The ring sees it through a synchronizer, freezes a copy of
its configuration fields, takes the core's status snapshot (held still while
the request is high), and raises an acknowledge. The core sees the acknowledge,
takes the frozen copy and lowers the request, and the ring then lowers the
acknowledge. No multi-bit value crosses while it can change.

The core starts an exchange when its reset ends, at each accepted
``tgt_first``, and whenever its status differs from the status it last sent.
The status compared is ``busy``, ``eig_valid``, ``err_restart``,
``err_no_eig``, ``err_overrun`` and ``frame_count``, so a change of any one of
them alone starts an exchange. ``solve_time`` changes only on the edges on
which ``frame_count`` does. If an exchange is already running, the new one
follows it. The ring's status word is therefore the core's status as of the
last exchange, refreshed within eleven ``ring_clk`` periods of any change,
together with the ring's own ``err_ring``.

``STEPS``, ``DISP_SCALE`` and ``PHASE_SCALE`` are taken together, so no solve
sees a mix. A ring write that ends before a frame's first beat reaches that
frame's solve unless a later write does. A write that ends later may or may
not. ``EIG_LOAD`` is taken only from the exchange that a frame's
``tgt_first`` started.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer, so the logic leaves reset two edges of its own clock after the
reset input rises. A reset input must stay low for at least one period of
its own clock, so that a rising edge falls inside the pulse. A shorter pulse
may reset its domain only in part.

A core reset alone abandons any open frame, solve and output, clears
``eig_valid``, the core's error flags (``err_restart``, ``err_no_eig`` and
``err_overrun``), ``frame_count`` and ``solve_time``, and starts an exchange
when it ends, so it fetches the ring's current configuration. ``tgt_ready``,
``phs_valid`` and ``phs_first`` fall as soon as ``rst_n`` falls and stay low
until the core is out of reset. ``phs_data`` is not reset. It can take one new
value on the first ``clk`` edge of the reset, or two on the first two edges
when the reset asserts just before an edge, and then holds. The output frame
that was cut is not resumed, and the next output frame starts with
``phs_first``.

A ring reset alone returns the configuration to its defaults, clears
``err_ring`` and clears the ring's copy of the core status, ``err_overrun``
included. The core's flags are unchanged, and the next exchange brings them
back to the ring. ``ring_out`` falls at once. The core sees the ring leave
reset through a synchronizer and starts an exchange, so the status word is
right again within eleven ``ring_clk`` periods and the core's copy holds the
defaults. A frame whose first beat comes during the reset waits after that
beat, with ``tgt_ready`` low, and takes the defaults once the ring has left
reset. A running solve and its output finish with the copy they took. An
exchange cut by either reset is started again by the core. A ring reset that
asserts during an exchange gives the core either the whole configuration as
the ring held it before the reset or no copy at all, and in both cases the
core fetches the defaults once the ring has left reset. A ring frame that a
ring reset cuts is dropped without setting ``err_ring``, because the reset
clears the frame count and the flag.

No port takes a transfer while the logic behind it is in reset, and a transfer
attempted in the first cycle after ``rst_n`` rises is not taken.

Where requests meet
-------------------

=======================================  =============================================
case                                     outcome
=======================================  =============================================
a frame arrives during a solve           taken once the solve's last step has issued
                                         its last target read (``tgt_ready`` low until
                                         then); its solve starts after the output
``tgt_first`` inside a frame             the partial frame is abandoned, the beat opens
                                         a new frame, ``err_restart`` sets
a ring write during a solve              the running solve keeps its copy, and a
                                         frame whose first beat comes after the
                                         write ends takes the new fields (section
                                         Configuration and status handshake)
a ring write against a frame's           the exchange started by ``tgt_first``
``EIG_LOAD``                             decides; a later write applies to the next
                                         frame
an eigenvalue frame while a solve runs   ``tgt_ready`` stays low until that solve's
                                         last forward-y pass has read its last
                                         eigenvalue word
a ring frame during an exchange          the exchange carries the frozen copy of
                                         before or after the write, never a mix
``phs_ready`` held low                   the output waits, the next solve waits, the
                                         next frame may load
a transfer during a reset or in the      not taken
first cycle after it
=======================================  =============================================

Scan
----

With ``scan_en`` high both clocks shift the chains at up to 100 MHz. Chains
0 to 7 are on ``clk`` and chain 8 on ``ring_clk``, each from ``scan_in[i]`` to
``scan_out[i]``. In the RTL the scan outputs are tied low. The flow stitches
the chains, and the scan shift test checks each one.

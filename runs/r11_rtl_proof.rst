R11: packed resampler arrays, their proof, and rtl without moved registers
===========================================================================

Release 1.0 listed every register of the resampler and the WKA queue's macro
select under ``[[retimed]]``, although synthesis keeps all of them under
their RTL names. The R08 record shows why the entry was there: without it,
rtl read 660 resampler registers and 8 WKA macro inputs as different. The
resampler was the only unit that declared two-dimensional unpacked arrays
(``side_*[SIDE_STAGES][LANES]``, ``word``, ``b_word``), and rtl's reading of
the RTL mispaired the last side stage and the ``d_*`` registers behind it.
The entry described the checker, not the design, so we changed the design
side instead.

RTL change
----------

Commit ``92f4f58`` codes those arrays, the valid chains and ``read_line`` as
packed arrays. Widths, resets and enables are unchanged, and no other file
of ``rtl/`` differs from ``16bc7be``. ``make rtl-proof`` (its script is in ``tools/``)
proves ``ffs_resample`` equal to the freeze's, register by register. The
golden is the 1.0 RTL as the synthesis tool's reference writes it, and the
candidate is the new RTL as Yosys reads it:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode strict, register by register, assuming control_rule: off
   registers paired: 1256 unpaired: [0, 0] stores: [1256, 1256] outputs compared: 185

The bad case ``tests/cases/rtl_proof_mutant.sed`` gives lane 1's second side
stage lane 0's fractional x, and the proof fails on it (``NOT-EQUIVALENT
(exit 1): unmatched-registers``). Two other directions did not decide. The
whole top came out inconclusive (exit 2), because Yosys's reading of the top
holds 35,717 registers against the reference's 35,884, all in modules that
did not change. The reverse direction (1.0 RTL as candidate) was inconclusive
too, because Yosys reads the 1.0 arrays with an extra stage,
``side_valid[3][*]``, the same kind of misreading that rtl showed.

The function checks ran again on the new RTL (``make signoff-function``):
design, bench (14 of 14), coverage (3 of 3, lines 99.2%, branches 99.1%) and
mutants (2 of 2, 96.7% of all and 90% of control mutants caught, against 95%
in R09) passed. Its draw left three survivors. Two are the ones release 1.0 lists. The third,
number 112, inverts ``solve_go`` where it loads ``u_seq.mean``. ``frame_mean``
cannot change between a solve's start and its last resample start, since the
ingest holds ``tgt_ready`` low until the last step, so the mutant's ``mean``
is right whenever the resampler takes it. A probe of all eleven bench runs
found ``frame_mean`` equal to ``mean`` at all 95 resample starts. The new
``+test=solve_copy`` checks the configuration-copy rules around a solve and
kills a sequencer that reloads all three solve parameters, but not mutant 112.

Layout
------

The rebuilt layout's views stage stopped on the abstract check:

.. code-block:: text

   Error: views.tcl, 240 abstract: 5 wires beside pins: {tgt_data[63] on M5 at 295440 161399} ...

The router reached ``tgt_data[63]``'s pin from an M5 stub inside
``tgt_data[60]``'s pin hole, so the abstract would have hidden metal next to
another pin. The route stage now finds such wires with the same test as the
views stage, removes them and routes those nets again with the rest in place
(commit ``5805fcd``). Here one net was routed again, along M4 under the pin
row, with no violation.

The new netlist also moves some pins that ``place_pins`` places freely within
their regions: ``tgt_valid``, ``tgt_first``, ``tgt_ready`` and ``rst_n`` by
up to 4.5 um along the north edge, and the scan pins by up to 0.5 um along the
west edge. The ordered buses keep their places. ``doc/pins.rst`` follows the
layout.

rtl alone
---------

``signoff run signoff/langen_ffs.toml --only rtl`` on this layout, with no
``[[retimed]]`` entry at all, passed in 1,519 s:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1519 s
   registers pass 33353 of 35436 registers' next states proved equal to the RTL
   macros pass 2780 of 2780 macro inputs proved equal to the RTL
   random pass 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 2083 of 109156 compare points rest on 20000 random cycles

Every macro input is proved, the eight WKA inputs included, so the queue's
macro select needs no entry either. The entry is gone from the
configuration.

Those eight inputs had differed in R08's narrower runs although the queue's
``queue_macro`` was listed there. To see where they came from, rtl ran alone
once more on R09's layout (1.0 RTL and netlist) with only ``u_resample.*``
listed and the queue left out, from a scratch copy of the configuration. It
passed with 2,780 of 2,780 macro inputs and 33,356 of 35,436 next states
proved (1,845 s). So synthesis did nothing to the queue that the proof could
not follow. In P1 the queue takes the resampler's ``wr_macro_q``,
``wr_addr_q`` and ``word_data``. R08's narrower lists left those registers
out, and behind the mispaired side stage their next states read as
different, so the WKA inputs fed from them did too. The 1.0 records do not
keep which eight inputs they were.

=====================================================  ===============  ==========
registers judged only by random runs                   1.0 (R09)        1.1 (R11)
because of ``[[retimed]]``
=====================================================  ===============  ==========
``u_resample.*``                                       1,256            0
``u_bank_wka.queue_macro*``                            4                0
=====================================================  ===============  ==========

The points that rest on random runs are undecided arithmetic, not moved
registers. By unit, from ``points.txt``:

=========================================  =========  =========
unit                                       R09        R11
=========================================  =========  =========
transform engine, shared butterflies       912        912
(``u_share0`` and ``g_shared``)
transform engine, rotators (``g_rotate``)  374        370
transform engine, tails (``g_tail``)       99         101
warp                                       270        269
resampler (``e_dxy``, ``f_a0``, ``f_da``,  144        144
``g_t``)
phase                                      112        112
ingest                                     85         94
divider                                    80         81
total                                      2,076      2,083
=========================================  =========  =========

Both runs also list 129 RTL registers without a partner (``word_odd``,
``col_word_a`` and ``col_word_b`` of the transform engine, and
``p1_rows[0]``), which synthesis removes as constant or unread.

Not checked
-----------

* The whole top was not proved RTL against RTL (see above). Only
  ``ffs_resample`` changed.

Strobe alignment runs
=====================

Release 1.1 adds two bench runs that compare the block's output with the
reference model output by output wherever the specification defines it:

* ``+test=late_strobe`` runs the cases ``late_strobe_4``, ``late_strobe_15``
  and ``late_strobe_300``, each after a sample-domain reset alone. The first
  strobe is an ``in_frame`` 4, 15 or 300 samples after the first sample taken,
  the 24 samples before it clip in both stages (scaled by 3, and at least to
  1.5 times the threshold), both thresholds clip 20% of the signal, and every
  LIMIT is 256, so the limiter acts in the first symbol of both stages. Four
  symbols follow, and no output is undefined.
* ``+test=realign`` runs the case ``realign`` (9,120 samples). In its first
  part stage 0 passes its input and stage 1 clips 20% with every LIMIT at 256.
  It has cuts by ``in_symbol`` and by ``in_frame`` at 4, 6, 12, 32, 60 and 70
  samples into a symbol, cuts at 16 and 18 samples, a cut 116 samples into the
  last symbol of a frame followed by the ``in_frame`` 12 samples later, and a
  burst whose third strobe (an ``in_frame``) is the fifth within 256 samples
  and is dropped. In the second part both stages clip, with a cut at 12
  samples by ``in_symbol`` and at 70 by ``in_frame``. 3,870 outputs are
  compared and 4,738 lie in the undefined regions of the specification's
  Realignment section, which the bench derives again from the strobes and
  checks against the case's list.

The cases are written by ``model/gen_cases.py`` (``make cases``, the same
files on every run). ``make model-check`` passes 15 of 15 self-checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - late_strobe
     - realign
     - Other eight runs
     - Folder
   * - main (1.0)
     - FAIL, 496 outputs differ
     - FAIL, 1,832 outputs differ
     - pass
     - build/scratch_bench/logs_10
   * - r11 (b872c19)
     - FAIL, 496 outputs differ
     - pass
     - pass
     - build/signoff/spec_r11
   * - h-rtl 62d527c ("RTL 1.1")
     - pass
     - pass
     - pass
     - build/combo_rtl11_build/signoff/rtl11

First differing output of each failing run, as the bench prints it:

.. list-table::
   :header-rows: 1

   * - RTL
     - Run, case
     - First differing output
     - Outputs that differ
   * - main, r11
     - late_strobe, late_strobe_4
     - y(4): out_i expected -1178, got 2464; out_q expected -5438, got -7893
     - 4 to 159, up to 3,642 LSB
   * - main, r11
     - late_strobe, late_strobe_15
     - y(15): out_i expected 6875, got 12346; out_q expected 4922, got 2782
     - 15 to 251, up to 5,471 LSB
   * - main, r11
     - late_strobe, late_strobe_300
     - y(300): out_i expected 3097, got 2402; out_q expected -1791, got -422
     - 300 to 455, up to 1,369 LSB
   * - main
     - realign
     - y(405): out_i expected -6666, got -6684; out_q expected 1504, got 1379
     - ten ranges, up to 818 LSB (below)

On main the realign outputs differ right after the undefined region of every
cut by ``in_symbol`` (405 to 491, 1183 to 1245, 1969 to 2055, 2653 to 2995,
3641 to 3855, 4539 to 4666, 5265 to 5607 after the burst, 7659 to 7873 in the
second part) and after the cut 116 samples in (6751 to 7093): the generators
stepped once a chip written, so the code is offset from the chip index until
the next ``in_frame``. Outputs 5200 to 5207 (up to 91 LSB), 32 to 25 samples
before the symbol cut 16 samples in, differ because the new symbol's window
wrote its return chips into the bank of the symbol before the cut one while
that symbol's last return chips were still read. No output differs after the
cuts by ``in_frame``, where main restarts the generators. The late strobe
differs on main and on r11 alike, since neither starts the filter's grid at
the first strobe nor drops the input before it. At t = 15 the grid of both is
already aligned (15 is 7 modulo 8), so that case fails on the input before
the strobe alone.

The other eight runs pass on all three RTLs with the 1.1 bench, so they
check what they checked on 1.0.

Commands
--------

RTL 1.1 and r11, the whole function group from a tree of this branch (for
1.1, with ``rtl/`` taken from 62d527c by ``git archive``), after
``rsync -rl --exclude pending /work/shared/lock/ .``::

    signoff run signoff/beluga_cfr.toml --only lock,design,bench --out build/signoff/rtl11 -j 3
    signoff run signoff/beluga_cfr.toml --only lock,design,bench --out build/signoff/spec_r11 -j 3

Both give bench 14 of 14 items on 1.1 (SIGNOFF PARTIAL; lock is not
applicable there, with no ``../shared/lock`` beside the tree) and 13 of 14 on
r11 (late_strobe failing).

Main's RTL, built with the sign-off bench's Verilator flags and its
``models.sv``, from ``git archive main rtl``, each run from the worktree's
root::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
      --prefix Vbench --top-module beluga_cfr_tb -o bench --x-initial unique --x-assign unique \
      --output-groups 3 --output-split-cfuncs 1000 -Itb -I<rtl> models.sv <design.json files> \
      tb/beluga_cfr_tb.sv
    bench +verilator+seed+1 +test=realign +period_ns=7.2338

Run times
---------

realign simulates 285 us and late_strobe 146 us. With the machine unloaded,
realign took 1.5 to 1.8 s of Verilator wall time and late_strobe 1.1 to 1.5 s.
In the runs above, beside other jobs on the machine, realign took 3.1 to
3.4 s, and the ten runs 12 to 17 s in all, against the 40 s allowed.

Checks seen to fail
-------------------

* Each new model self-check was run against a scratch copy of the model with
  one rule made wrong: no zero before the first strobe (test_late_strobe
  fails at chip 0 of carrier 0), no chips across a grid move
  (test_realign_undefined), the code index counted by chips written
  (test_scrambling_index), no port rule (test_port_collisions), and no
  fifth-strobe drop (test_fifth_strobe). Each also fails on a broken input
  inside ``make model-check``.
* The bench's check of the undefined list failed on a scratch copy of the
  cases with one range of ``realign/undefined.hex`` one output longer
  ("output 1183: the strobes leave it defined, the case's list undefined").
* late_strobe and realign fail on main's RTL, as above.

Probe of random strobes
-----------------------

A scratch generator (not part of the project) wrote 60 cases of 3,000 to
4,500 samples with the first strobe at 0 to 31 or 300 samples, by
``in_symbol`` or ``in_frame``, then cuts at random positions 1 to 127 samples
in, with zero to three symbols between them, stage 0 passing or clipping, and
run them with ``+test=realign``. On 62d527c all 60 pass, and the bench's
undefined list equals the model's in every one. On main 49 fail, and on r11
18, every one of r11's with an ``in_frame`` as the first strobe, 3 to 31
samples after the reset.

Weaknesses
----------

* The bank rule shows in one place only, the cut 16 samples in (eight
  outputs on main). Below 16 samples the outputs that it reaches lie in the
  undefined region, and from about 24 samples the new window writes after the
  old reads. The cut 18 samples in by ``in_frame`` showed nothing on main,
  whose bank there depends on the symbol count's parity.
* Port collisions of stage 0 cannot reach the block's output while stage 1
  clips, because stage 1's symbols beside an undefined region of stage 0 are
  undefined too. Collisions are checked in stage 1, with stage 0 passing its
  input. Both stages are the same module.
* In the second part of realign, stage 1 clips little after stage 0's
  correction, and few of its windows limit.
* The bench takes a stage's chips as zero until its first threshold write
  below 0xFFFF, while the model looks at the clip error itself. They agree on
  every committed and probe case, but would not for a strobe within 47
  samples before a stage's first clipping.
* No committed case has an ``in_symbol`` as the first strobe after a reset.
  The probes had 24 such cases, which pass on every RTL: correction starts at
  the ``in_frame`` a symbol later, whose chips reach back no further than 24
  samples, so the zero rule cannot show at the output there.
* In Verilator 5.046 the bench's ``always @(negedge sample_rst_n)`` did not
  wake when the late_strobe run's own process lowered ``sample_rst_n`` after a
  falling clock edge (the sample counters kept counting, "pulse 0 taken as
  sample 1028"), with or without a 1 ns delay. Lowered by the bench's
  armed-action process during an ID read, as the reset_sample run does, it
  wakes, and the run now resets that way. The cause was not found.
* Not run with the new runs: coverage, mutants and gate-level simulation of
  the synthesized and final netlists.

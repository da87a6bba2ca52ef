Symmetric decision LLR in the reference model
=============================================

Release 1.2 changes the decision port so that ``dec_llr`` saturates at -31
and +31 instead of -32 and +31. The last lane's a-posteriori LLR is clipped on
its way into the output reorder buffer, and every other output keeps its
value. The ID register reads 0x4F32_0302 (revision 2). The reference model
now clips the last pass's LLR to -31 only where it becomes the decision word.
The lane results (a-posteriori, extrinsic and soft values, hard bits) are not
clipped. The model does not hold the ID value, which only the testbench and
the unit tests check.

Before the new cases were committed, the model of the previous commit and
the changed model were compared on every case in run r15. The generators of
the previous commit (``git show HEAD:model/...`` and ``HEAD:tb/...`` into a
scratch folder) were run with the old model, and the current generators with
the new model, each into a folder of its own:

.. code-block:: sh

   python3 OLD/model/make_cases.py --out OLD_CASES
   python3 OLD/tb/make_tb_cases.py --out OLD_CASES
   python3 model/make_cases.py --out NEW_CASES
   python3 tb/make_tb_cases.py --out NEW_CASES

A short script kept outside the repository then compared the two trees file
by file, and the expected lists word by word. The old output equals the
committed cases of the previous commit. Every stimulus was also run through both models in one process, and
the equalizer outputs, coefficients, canceller taps, the lane results of
every pass, status, rotation count and the decisions' beam, bit and time
were compared. They agree on all 16 stimuli (14 cases with ``stim.hex``,
plus the second parts of reset and tb_both).

In the table, decisions counts every word of the case's expected lists.
tb_ctrl holds three lists of 384 (old, new and default CTRL), and reset and
tb_both hold two parts each. A word differs only where the old word was -32
and the new one is the same word with -31. Any other change to a word or a
file would be counted under other.

============  =========  =======  ======  =====  =======
Case          Decisions  Was -32  Differ  Other  Now -31
============  =========  =======  ======  =====  =======
workload         14,464    6,362   6,362      0    6,451
clean             1,920      972     972      0      975
weight            1,920      954     954      0      954
gaps              1,792      772     772      0      785
roterr            1,840      699     699      0      705
drain_mid         2,405    1,001   1,001      0    1,011
adapt             3,840    1,684   1,684      0    1,700
edges             1,920      749     749      0      759
reset             3,584    1,692   1,692      0    1,695
idle                  0        0       0      0        0
tb_ctrl           1,152      510     510      0      513
tb_both           3,000    1,363   1,363      0    1,372
tb_saturate       1,920      617     617      0      631
tb_tone           1,280       32      32      0       32
tb_status             0        0       0      0        0
============  =========  =======  ======  =====  =======

The bench sees the clip in every run that plays decisions. In the workload,
6,362 of 14,464 decisions come out as -31 from a last-pass LLR of -32, so
the unsaturated LLR was -32 or below. In tb_saturate, 617 of
1,920 do. The remaining -31 words (89 and 14) were -31 before the clip. The
status timelines of tb_status do not change.

``make model`` then rewrote the expected lists of the committed cases, and
``make check-model`` passed (16 model tests, and both generators in their
check mode). The new model test ``test_decision_llr_symmetric`` checks that
every decision LLR equals the last pass's LLR raised to -31, that a -32 was
present to clip and that the decisions still reach +31. It failed on a copy
of the model without the clip.

Two faults now undo the change in a copy of the RTL, and ``signoff run
signoff/og2deq.toml --only bench,faults`` caught both, with the bench passing
on the unchanged copy:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 576 s
   PASS  faults       2 of 2 items passed, 1074 s
   id_revision1: caught by bench:run/test=idle: ID read 0x4f320301, expected 0x4f320302
   llr_minus32: caught by bench:run/test=workload: decision 6: expected beam 6 bit 0 llr -31 (321), got beam 6 bit 0 llr -32 (320)

With the unclipped write, 11 of the 12 bench runs fail (all but idle). With
revision 1, the idle, regs and reset_cfg runs fail. The lane unit test
checked the reorder-buffer write against the unclipped LLR and failed on lane
3 (485 errors in the padding scenario) until its expected byte was clipped
in the same way. The lane, front, output, register and top unit tests then
passed.

``signoff run signoff/og2deq.toml --only lock,design,bench,mutants,coverage``
passed every check it ran (lines 1,147 of 1,147, branches 552 of 557,
mutants 29 of 30 and 17 of 20). The four survivors (9, 97, 99 and 106) are
those of the released design.

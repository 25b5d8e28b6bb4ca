r15: a reused frame tag and a waiting launch
============================================

Tags repeat every eight frame starts, and every frame start takes one, cut frames and frames without a slot included. The
``drop_timing`` run was extended by a frame whose walks and fit end well before its launch, followed 200 cycles before that
launch by eight one-beat frames, the last of which takes its tag. On the RTL of run r14 the run failed::

    BENCH FAIL: cycle 23204 beat 25: expected 1804818ab0003000 (header ... dropped=171 frame=3),
                got 1804818000003000 (header ... dropped=0 frame=3)
    BENCH FAIL: cycle 23205 beat 26: expected 41cba30180000000 (fit0 ... finish=1862 inliers=6),
                got 41c8000180000000 (fit0 ... finish=0 inliers=6)

The result output copied a waiting frame's causes into its queue entry when its tag was taken again, but cleared the dropped-run
count and the fit stop held for that tag at every frame start of the tag. The clear now happens only when no waiting launch holds
the tag, and a waiting frame's own launch clears them as before. A later frame of the same tag can't walk or stop its fit before
that launch, because its tracking waits for the packet end of the frame before it. All twelve bench runs then matched the model.

Run r15 is the layout of ``make signoff`` run s08 with this change, in the kept outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Cells after synthesis
     - 59,208
     - 59,361
   * - Start utilization
     - 52.03%
     - 52.05%
   * - Setup WNS, routed (flow)
     - +0.994 ns
     - +1.074 ns
   * - Hold WNS, routed (flow)
     - +0.017 ns
     - +0.038 ns
   * - Standard-cell area
     - 1.414 mm2
     - 1.413 mm2

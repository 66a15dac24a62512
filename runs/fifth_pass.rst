Fifth pass, two tries stopped at global route
=============================================

Both tries ran in the working checkout from commit 7177887, with the fourth pass's flow otherwise unchanged
(6 threads). They carried three changes made from the fourth pass's sign-off reports:

- RTL: ``brx_channel_bank`` decodes the record take from the turn word ahead of its register, for the worst setup
  path (-0.489 ns, the bank's word through record_free into every channel's kind and back). The register equals
  the old decode in every cycle; the bench passed on RTL, also from random starts.
- Flow: function hold margin 0.2 ns (fourth pass: -0.028 ns at fast on u_ring0's data inputs).
- Flow: tester inputs timed 0.7 ns early in the scan-test hold stage (fourth pass: -0.318 ns at slow from hi_data).

First try, hold margin 0.2 ns::

    placed                  WNS -0.02 ns, TNS -0.04 ns
    after the tree          setup repair, then hold repair found 11,248 endpoints (1,741 in the fourth pass),
                            inserted 1,400 buffers and left u_rfifo's B_ADDR[0] at -0.919 ns (RSZ-0064)
    after the tree, repair  slow -0.949 ns setup, -0.911 ns hold
    scan-test hold          337 endpoints, 319 buffers: slow -0.060 ns after the stage
    global route            slow -1.593 ns setup, -0.834 ns hold before repair; stopped by hand there

Second try, hold margin 0.1 ns (given on make's command line; the committed value was then 0.2)::

    placed                  WNS -0.02 ns, TNS -0.04 ns
    after the tree, repair  setup -0.120 ns after its repair, -0.774 ns after the hold repair (764 buffers);
                            hold +0.157 / +0.052 ns
    scan-test hold          272 endpoints, 250 buffers: slow -0.049 ns, fast +0.092 ns after the stage
    bist hold               11 endpoints, 12 buffers: +0.140 / +0.100 ns
    global route            slow -1.351 ns before repair; the flow's removal of rebuffer runs took out
                            207 cells (29 in the fourth pass) and left -4.907 ns, and sizing-only repair
                            reached -4.894 ns (TNS -320 ns). Stopped by hand in detailed routing.

Diagnosis, from the logs only (no path was read on these layouts): the removal of rebuffer runs, added in the
second pass to undo chains that repair could not use, removes every run of four or more without checking what
the slack does, and on this placement it took out buffers that long nets needed. The hold margin of 0.2 ns
multiplied the hold repair's work after the tree six times and did not close u_rfifo's port-B address. The
0.7 ns input timing left the scan-test stage at -0.049 ns at slow, so it did not reach its aim either.

Outcome: the margins went back to the fourth pass's values and the RTL change was taken back, so the committed
design and flow repeat the fourth pass, which is the signed-off state. Next: keep the rebuffer-run removal only
where it improves the worst slack (or drop it), then judge the record-take change and the input timing each on
its own run.

After the changes were taken back, ``make ci`` ran on a fresh clone of eb65e58 with an empty build folder: model
tests, bench, coverage and mutants (mutants open, as pending), placement, the floorplan check (19 of 19, the same
53.1% as the fourth pass) and the early sign-off run; it passed in 838 s, without the package installation that
``.ci/run`` adds.

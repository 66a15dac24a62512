Runs
====

One row for each run that decided something. Figures are at the slow corner (1.08 V, 125 C) with 5% derates and
200 ps setup uncertainty, in the func mode unless stated. Placed timing is estimated from placement parasitics with
ideal clocks. Logic cells are the flow's synthesized netlist, buffers, ties and pads aside.

====================== ====== =============== ========== ========= ======== ======== ===== ===== ======================
run                    stage  setup WNS       setup TNS  hold WNS  overflow DRC      cells util. record
====================== ====== =============== ========== ========= ======== ======== ===== ===== ======================
placement, 16 channels placed -12.11 ns       -7,475 ns  -0.55 ns  not run  --       47k   51.5% first_placement.rst
abc speed, 10 channels placed -0.70 ns        -5.7 ns    -0.56 ns  not run  --       32.5k 46%   abc_script.rst
abc area, 10 channels  placed -1.30 ns        -18.5 ns   -0.53 ns  not run  --       39.6k 46%   abc_script.rst
main, 10 channels      placed -0.34 ns        see record -0.51 ns  not run  --       32.8k 47%   placed_10_channels.rst
first full pass        GDS    -0.625 ns (GRT) -6.36 ns   +0.021 ns 0        not done 32.8k 51%   first_full_pass.rst
second pass, sign-off  GDS    -1.06 ns        -37.4 ns   -0.57 ns  0        37       32.6k 55%   second_full_pass.rst
third pass, sign-off   GDS    -1.36 ns        -25.2 ns   -0.15 ns  0        2        32.8k 56%   third_full_pass.rst
fourth pass, sign-off  GDS    -0.489 ns       -1.7 ns    -0.32 ns  0        2        32.5k 57%   fourth_full_pass.rst
fifth pass, hold 0.2   GRT    -1.593 ns       -212 ns    -0.83 ns  0        --       --    --    fifth_pass.rst
fifth pass, hold 0.1   GRT    -4.894 ns       -320 ns    +0.10 ns  0        --       --    --    fifth_pass.rst
sixth pass, first try  CTS    -1.064 ns       -23.6 ns   +0.09 ns  --       --       --    --    sixth_pass.rst
sixth pass, 40 um grid GRT    -1.784 ns       -160 ns    -0.04 ns  0        --       --    --    sixth_pass.rst
sixth pass, sign-off   GDS    -0.223 ns       -0.68 ns   -0.28 ns  0        2        32.6k 57%   sixth_pass.rst
ECO on sixth pass      timing -0.079 ns       -0.135 ns  +0.06 ns  --       --       --    --    eco_stage.rst
seventh, three rounds  CTS    -0.375 ns       --         --        --       --       --    --    seventh_pass.rst
seventh pass, tree     CTS    -0.188 ns       -0.19 ns   +0.139 ns --       --       --    --    seventh_pass.rst
seventh, Metal2 0.65   GRT    --              --         --        6        --       --    --    seventh_pass.rst
seventh, Metal2 0.6    GRT    --              --         --        7        --       --    --    seventh_pass.rst
seventh pass, sign-off GDS    -0.257 ns       -0.47 ns   +0.086 ns 0        0        33.8k 58%   seventh_pass.rst
ECO trials, seventh    timing -0.707 ns       -1.77 ns   -0.433 ns --       --       --    --    eco_stage.rst
eighth, 585a6cf        GDS    -0.015 ns       -0.015 ns  --        0        not run  33.8k 58%   eighth_pass.rst
eighth pass, sign-off  GDS    +0.024 ns       0          +0.097 ns 0        0        33.8k 58%   eighth_pass.rst
release 1.0, clean10   GDS    +0.024 ns       0          +0.097 ns 0        0        33.8k 58%   release_1_0.rst
ECO eco3 trial, exp9   timing +0.071 ns       0          +0.086 ns --       not run  --    --    eco_stage.rst
ninth pass, sign-off   GDS    +0.071 ns       0          +0.086 ns 0        0        33.8k 58%   ninth_pass.rst
tree trials, 1.2       CTS    +0.070 ns       0          +0.101 ns --       --       --    --    clock_tree.rst
tenth, trial c2        base   -0.387 ns       -0.65 ns   -0.052 ns 0        not run  --    55%   tenth_pass.rst
tenth, 44df522         base   -0.081 ns       -0.08 ns   -0.040 ns 0        not run  --    54%   tenth_pass.rst
eleventh, sign-off     GDS    +0.182 ns       0          +0.101 ns 0        0        33.0k 54%   eleventh_pass.rst
twelfth, first try     GRT    -0.041 ns       -0.04 ns   -0.601 ns --       --       --    --    twelfth_pass.rst
twelfth, clocks held   GRT    +0.054 ns       0          -0.159 ns --       --       --    --    twelfth_pass.rst
twelfth pass, sign-off GDS    +0.162 ns       0          +0.072 ns 0        0        34.4k 55%   twelfth_pass.rst
thirteenth, sign-off   GDS    -0.618 ns       -4.74 ns   +0.072 ns 0        0        34.4k 55%   thirteenth_pass.rst
fourteenth, sign-off   GDS    +0.107 ns       0          +0.072 ns 0        0        34.4k 55%   fourteenth_pass.rst
fifteenth, sign-off    GDS    +0.101 ns       0          +0.071 ns 0        0        34.4k 55%   fifteenth_pass.rst
====================== ====== =============== ========== ========= ======== ======== ===== ===== ======================

On placed rows, hold is with ideal clocks before any hold repair; sign-off rows give sign-off's worst hold over
every mode and corner, and rows stopped at global route give the flow's own figures there. Base rows give the flow's
own extraction of the routed base before the ECO rounds, and the tree-trial row the best trial's figures after the
tree stage's repair. The twelfth pass's rows are read at global route after the setup repair and before the hold
repair, where its first try went wrong. Utilization here is the tool's own figure over the whole core; the project's
measure, which leaves out the keep-out, is in the floorplan check.

``signoff.csv`` is written by ``signoff run --record`` (``make signoff``); the committed copy is the fifteenth pass's
(``signoff run --record`` of 68ab4ee on its final variant, ``runs/fifteenth_pass.rst``).

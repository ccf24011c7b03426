.. ============================================================================
.. handoff_sdc_compare.rst  Hand-off constraints against the flow's on 1.1
.. ============================================================================

=======================================
Hand-off constraints against the flow's
=======================================

The stand-alone constraints of release 1.1 were compared with the flow's
own constraints on the released layout of both levels, in the functional
and the scan shift mode, at SS and FF. For each level, mode and corner,
one openroad session read the routed database (6_final.odb) with that
corner's Liberty list of ``make handoff`` and the routed 6_final.spef,
then the flow's ``flow/LEVEL/MODE.sdc`` with the clock tree taken as
built, as at sign-off. A second session read the same files with the
delivered ``build/handoff/LEVEL/LEVEL_MODE_CORNER.sdc`` instead. Both
sessions propagate the clocks and report the worst setup and hold slack
from all inputs, to all outputs and over all paths, and the slack through
every port. The top reads the tile by its views in build/midge_lane/views.
The SPEF in the hand-off views, from which the constraints were written,
is byte for byte the routed one. All figures below come from the
comparison run, ``tests/handoff/compare_slacks.sh`` on the released layout (tile
run 8, top run 6) on 25 December 2026. Two earlier runs of the scripts while they were
written gave the same figures.

1 Worst slacks
==============

The following table gives the worst slacks in ps of each port group, with
the difference taken as hand-off less flow.

==========  =====  ======  =====  =======  =======  ========  ==========
Level       Mode   Corner  Check  Group       Flow  Hand-off  Difference
==========  =====  ======  =====  =======  =======  ========  ==========
midge_lane  func   SS      setup  inputs    238.77    238.78        0.01
midge_lane  func   SS      setup  outputs   135.85    135.85        0.00
midge_lane  func   SS      setup  all         8.94      8.94        0.00
midge_lane  func   SS      hold   inputs     43.11     43.12        0.01
midge_lane  func   SS      hold   outputs    86.92     86.91       -0.01
midge_lane  func   SS      hold   all        26.07     26.07        0.00
midge_lane  func   FF      setup  inputs    341.50    341.46       -0.04
midge_lane  func   FF      setup  outputs   283.67    283.72        0.05
midge_lane  func   FF      setup  all       283.67    283.72        0.05
midge_lane  func   FF      hold   inputs     11.46     11.43       -0.03
midge_lane  func   FF      hold   outputs    41.46     41.49        0.03
midge_lane  func   FF      hold   all         7.86      7.86        0.00
midge_lane  shift  SS      setup  inputs   4766.98   4767.00        0.02
midge_lane  shift  SS      setup  outputs  4665.29   4665.27       -0.02
midge_lane  shift  SS      setup  all      4665.29   4665.27       -0.02
midge_lane  shift  SS      hold   inputs     43.26     43.22       -0.04
midge_lane  shift  SS      hold   outputs    86.76     86.81        0.05
midge_lane  shift  SS      hold   all        29.92     29.92        0.00
midge_lane  shift  FF      setup  inputs   4870.22   4870.18       -0.04
midge_lane  shift  FF      setup  outputs  4812.59   4812.64        0.05
midge_lane  shift  FF      setup  all      4812.59   4812.64        0.05
midge_lane  shift  FF      hold   inputs     12.01     12.03        0.02
midge_lane  shift  FF      hold   outputs    40.91     40.89       -0.02
midge_lane  shift  FF      hold   all         9.24      9.24        0.00
midge       func   SS      setup  inputs    201.60    201.56       -0.04
midge       func   SS      setup  outputs    77.21     77.25        0.04
midge       func   SS      setup  all        76.99     76.99        0.00
midge       func   SS      hold   inputs     32.45     32.42       -0.03
midge       func   SS      hold   outputs    85.08     85.11        0.03
midge       func   SS      hold   all        24.80     24.80        0.00
midge       func   FF      setup  inputs    404.71    404.68       -0.03
midge       func   FF      setup  outputs   320.57    320.60        0.03
midge       func   FF      setup  all       320.57    320.60        0.03
midge       func   FF      hold   inputs     23.56     23.55       -0.01
midge       func   FF      hold   outputs    40.91     40.92        0.01
midge       func   FF      hold   all        10.01     10.01        0.00
midge       shift  SS      setup  inputs   4363.28   4363.28        0.00
midge       shift  SS      setup  outputs  4233.17   4233.17        0.00
midge       shift  SS      setup  all       525.40    525.40        0.00
midge       shift  SS      hold   inputs     29.24     29.22       -0.02
midge       shift  SS      hold   outputs    88.28     88.31        0.03
midge       shift  SS      hold   all        29.24     29.22       -0.02
midge       shift  FF      setup  inputs   4565.40   4565.40        0.00
midge       shift  FF      setup  outputs  4477.52   4477.52        0.00
midge       shift  FF      setup  all       733.32    733.32        0.00
midge       shift  FF      hold   inputs     23.56     23.55       -0.01
midge       shift  FF      hold   outputs    42.43     42.42       -0.01
midge       shift  FF      hold   all        10.01     10.01        0.00
==========  =====  ======  =====  =======  =======  ========  ==========

No group differs by more than 0.05 ps, so there is no finding to explain.
In every pair the two sessions name the same start and end point for the
worst path. The residue is the rounding of each delivered figure to 0.1 ps.
The register that the flow's constraints chose in each session is the one
named in the log of ``make handoff``, and its early and late arrival round
to the figures at the head of the delivered file.

A worst slack per group would miss a wrong delay on a port that does not
hold the worst path, so the run also compares the slack through each port.
The next table gives, for each case and check, the port whose slack
differs most between the two sessions.

==========  =====  ======  =====  ===============  =======  ========  ==========
Level       Mode   Corner  Check  Port                Flow  Hand-off  Difference
==========  =====  ======  =====  ===============  =======  ========  ==========
midge_lane  func   SS      setup  scan_out[3]       320.85    320.84       -0.01
midge_lane  func   SS      hold   csr_wdata[8]      219.39    219.40        0.01
midge_lane  func   FF      setup  adc_data[14]      348.23    348.18       -0.05
midge_lane  func   FF      hold   adc_data[136]      27.14     27.11       -0.03
midge_lane  shift  SS      setup  phase_code[3]    4720.76   4720.73       -0.03
midge_lane  shift  SS      hold   dec_data[47]       96.13     96.18        0.05
midge_lane  shift  FF      setup  scan_out[3]      4909.46   4909.51        0.05
midge_lane  shift  FF      hold   dec_data[7]        47.64     47.61       -0.03
midge       func   SS      setup  dec_data_5[2]     309.94    309.99        0.05
midge       func   SS      hold   scan_out[28]      659.80    659.84        0.04
midge       func   FF      setup  scan_in[1]        676.84    676.80       -0.04
midge       func   FF      hold   scan_out[19]      268.84    268.85        0.01
midge       shift  SS      setup  mgmt_in_data[6]  4689.90   4689.94        0.04
midge       shift  SS      hold   mgmt_out_valid    191.80    191.76       -0.04
midge       shift  FF      setup  scan_out[3]      4797.25   4797.24       -0.01
midge       shift  FF      hold   scan_out[17]      264.60    264.59       -0.01
==========  =====  ======  =====  ===============  =======  ========  ==========

Every port with a constrained path on one side has one on the other, and
no port moves by more than 0.05 ps. The top's reset ports, whose bound is
a maximum delay that ignores clock latency, are among them. At SS in the
functional mode rst_core_n reads 501.23 ps with the flow's constraints
and 501.19 ps with the delivered ones.

2 Commands
==========

The comparison run and the fault run were made from the repository root
with these command lines. The wrapper reads the Liberty lists from the
Makefile (LANE_LIBS, LANE_FAST_LIBS, MIDGE_SLOW_LIBS, MIDGE_FAST_LIBS),
runs each level, mode, corner and constraint file in an openroad session
of its own on CPUs 11 to 14 with 4 threads, and fails on any figure that
differs by more than 0.5 ps or is missing or unparsed.

.. code-block:: text

   tests/handoff/compare_slacks.sh
   tests/handoff/compare_slacks.sh --fault

Each session runs ``tests/handoff/compare_slacks.tcl`` as follows, here
for the tile in the functional mode at SS.

.. code-block:: text

   COMPARE_DB=build/midge_lane/results/asap7/midge_lane/base/6_final.odb \
   COMPARE_SPEF=build/midge_lane/results/asap7/midge_lane/base/6_final.spef \
   COMPARE_LIBS="$LANE_LIBS" COMPARE_SDC=flow/midge_lane/func.sdc COMPARE_KIND=flow \
   COMPARE_REPORT=/tmp/handoff_compare/midge_lane_func_slow_flow.rpt \
   taskset -c 11-14 openroad -no_init -no_splash -threads 4 -exit tests/handoff/compare_slacks.tcl

The comparison run took 6 min 26 s and ended with the following line.

.. code-block:: text

   COMPARE PASS: 48 worst slacks and 16 port maxima within 0.5 ps (/tmp/handoff_compare)

3 Fault run
===========

With ``--fault`` the wrapper adds 20 ps to the first maximum input delay
of a temporary copy of the delivered file, by default for the tile in the
functional mode at SS only. The fault run damaged the delay of the ADC
words and failed as it should, with the following output.

.. code-block:: text

   Damaged line 77: set_input_delay  {*}$outside -max 744.1   [get_ports adc_data*]
   midge_lane/func/slow: flow flow/midge_lane/func.sdc, hand-off /tmp/tmp.HHf6TAJitN.sdc
     Reference clk_core  slicer.sample_word[37]$_DFF_P_/CLK early 219.39 late 254.11 ps
     setup, largest difference at a port: adc_data[130], flow 275.97, hand-off 255.97 ps (FAIL)
     hold, largest difference at a port: csr_wdata[8], flow 219.39, hand-off 219.40 ps (pass)
         level      mode  corn  check group        flow  hand-off     diff
   FAIL  midge_lane func  slow  setup inputs     238.77    218.78   -19.99
   pass  midge_lane func  slow  setup outputs    135.85    135.85     0.00
   pass  midge_lane func  slow  setup all          8.94      8.94     0.00
   pass  midge_lane func  slow  hold  inputs      43.11     43.12     0.01
   pass  midge_lane func  slow  hold  outputs     86.92     86.91    -0.01
   pass  midge_lane func  slow  hold  all         26.07     26.07     0.00

   Largest difference of the slack through one port
         level      mode  corn  check port                        flow  hand-off     diff
   FAIL  midge_lane func  slow  setup adc_data[130]             275.97    255.97   -20.00
   pass  midge_lane func  slow  hold  csr_wdata[8]              219.39    219.40     0.01

   COMPARE FAIL: 2 of 8 figures differ by more than 0.5 ps or are missing (/tmp/handoff_compare_fault)

The wrapper exited with status 1 after 1 min 6 s. Both the worst input
setup slack and the slack through the damaged ports show the 20 ps.

4 Not run
=========

The typical corner was not compared. ``make handoff`` was not rerun,
since the delivered files are newer than both routed databases and match
the SHA-256 sums of their MANIFEST. The sign-off command was not run. The
statement of the integration notes that a mean without the register's
derated arrival would move the port slacks by up to 29 ps was not measured
again.

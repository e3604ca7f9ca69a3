R022: timing analysis of R021 and R016 at 6.666 ns
==================================================

The 150 MHz grade ``fce_150`` runs ``core_clk`` at 6.666 ns with 0.200 ns of setup uncertainty (``constraints/fce_150_func.sdc``), against 7.299 ns and 0.219 ns for the released block.
Before any flow run for the grade, we timed two existing final databases under the grade's functional constraints, to find which classes of paths fall short and how many endpoints each has.
The databases are release 1.2's base from R021 and release 1.1's base from R016, each with its slow SPEF.
This was static timing alone, at the slow corner, with the platform's Liberty as sign-off uses it.

Method
------

The label rules of ``scripts/worst_paths.tcl`` now live in ``scripts/path_labels.tcl``, which both that script and the new ``scripts/class_slack.tcl`` source.
Three rules were added ahead of the generic port, clock gate and banks rules that used to take their paths:

.. list-table::
   :header-rows: 1

   * - class
     - startpoint
     - endpoint
   * - bank read capture
     - any (``u_banks.read_bank*_reg`` and the capture rows)
     - ``u_banks.bank_read_data*_reg/D``
   * - meas_valid to frame gate
     - ``meas_valid``
     - ``u_regs.u_gate_frame.u_cell*/GATE``
   * - step_first to lane gates
     - ``u_solver.step_first*_reg``
     - ``g_lane*.u_lane.u_gate_accumulator.u_cell*/GATE``

Every pattern of the table matched something in both databases, as the rule check requires.

``scripts/class_slack.tcl`` reads a database as ``scripts/worst_paths.tcl`` does, and stops on a missing file or on any STA warning while the Liberty, database, SPEF or SDC is read.
It takes the worst setup path of every endpoint with slack under the threshold (+0.2 ns), labels each one, and counts endpoints, worst slack and total negative slack per class.
A path that no rule labels stops the session.
The classes' negative slack must add up to the tool's own total negative slack, and the worst path must give the tool's worst slack, so an endpoint lost on the way would be caught.
It also finds the worst path of each loop stage (S1 to S4) and of the named classes from and to their rules' patterns, whatever the slack.

The three sessions, at most two at a time, each took about 37 s::

   S=/var/cache/fce-150-build/sta
   ODB=/var/cache/fce-rel12b-build/fce/final.odb SPEF=/var/cache/fce-rel12b-build/fce/final_slow.spef \
     SDC_FILES=constraints/fce_150_func.sdc OUT=$S/r021_func_6666_slow.txt \
     openroad -exit -no_init -threads 4 scripts/class_slack.tcl
   ODB=/var/cache/fce-rel12b-build/fce/final.odb SPEF=/var/cache/fce-rel12b-build/fce/final_slow.spef \
     SDC_FILES=constraints/fce_func.sdc OUT=$S/r021_func_7299_slow.txt \
     openroad -exit -no_init -threads 4 scripts/class_slack.tcl
   ODB=/var/cache/fce-rel11-build/fce/final.odb SPEF=/var/cache/fce-rel11-build/fce/final_slow.spef \
     SDC_FILES=constraints/fce_150_func.sdc OUT=$S/r016_func_6666_slow.txt \
     openroad -exit -no_init -threads 4 scripts/class_slack.tcl

Cross-check at 7.299 ns
-----------------------

Under ``constraints/fce_func.sdc`` the script gives R021's worst setup slack as +0.532 ns (``u_banks.read_bank[7]_reg/Q`` to ``u_banks.bank_read_data[23]_reg/D``), the figure that R021 recorded.
No endpoint is under +0.2 ns.
The loop stages and the SRAM read capture also repeat R021's loop report to the picosecond (S1 +2.284, S2 +0.880, S3 +1.346, S4 +1.648, SRAM read capture +0.970).

R021 at 6.666 ns
----------------

Worst slack -0.082 ns, total negative slack -0.100 ns, 21 endpoints under +0.2 ns:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - TNS (ns)
     - worst path
   * - bank read capture
     - 7
     - -0.082
     - -0.082
     - ``u_banks.read_bank[7]_reg/Q`` to ``u_banks.bank_read_data[23]_reg/D``
   * - meas_valid to frame gate
     - 2
     - -0.009
     - -0.017
     - ``meas_valid`` to ``u_regs.u_gate_frame.u_cell/GATE``
   * - S4 from frame settings
     - 3
     - +0.074
     - 0
     - ``u_regs.frame_solver_fields[3]_reg/Q`` to ``g_lane[1].u_lane.multiplicand_q[5]_reg/D``
   * - solver
     - 1
     - +0.114
     - 0
     - ``u_solver.read_entry[1]_reg/Q`` to ``u_solver.current_q[6]_reg/D``
   * - step_first to lane gates
     - 8
     - +0.125
     - 0
     - ``u_solver.step_first[4]_reg/Q`` to ``g_lane[5].u_lane.u_gate_accumulator.u_cell/GATE``

Only one bank read endpoint fails, and the other six have +0.029 to +0.191 ns.
The end of the worst path, from ``r021_func_6666_slow.rpt``:

.. code-block:: text

     2    0.238    1.535    1.181    3.738 ^ _140046_/Y (sg13g2_nor2_2)
     8    0.199    1.258    1.271    5.009 ^ place24448/X (sg13g2_buf_1)
     7    0.038    0.256    0.609    5.618 ^ place24447/X (sg13g2_buf_1)
     5    0.059    0.377    0.448    6.066 ^ place24446/X (sg13g2_buf_1)
     1    0.003    0.164    0.176    6.242 v _140246_/Y (sg13g2_a22oi_1)
     1    0.208    1.073    0.899    7.141 v place24186/X (sg13g2_buf_1)
     1    0.027    0.408    0.686    7.827 ^ _140260_/Y (sg13g2_nand4_1)
                   0.408    0.002    7.830 ^ u_banks.bank_read_data[23]_reg/D (sg13g2_sdfrbpq_1)
   ...
                           -0.200    8.081   clock uncertainty
                            0.107    8.188   clock reconvergence pessimism
                           -0.440    7.747   library setup time
                                    -0.082   slack (VIOLATED)

The select decode from ``read_bank[7]`` drives 0.238 pF and then a chain of ``sg13g2_buf_1`` placement buffers with edges of 1.0 to 1.5 ns, which is where the time goes.

R016 at 6.666 ns
----------------

Worst slack -0.290 ns, total negative slack -2.819 ns, 99 endpoints under +0.2 ns:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - TNS (ns)
     - worst path
   * - step_first to lane gates
     - 8
     - -0.290
     - -2.233
     - ``u_solver.step_first[4]_reg/Q`` to ``g_lane[6].u_lane.u_gate_accumulator.u_cell_1/GATE``
   * - bank read capture
     - 7
     - -0.148
     - -0.293
     - ``u_banks.read_bank[7]_reg/Q`` to ``u_banks.bank_read_data[25]_reg/D``
   * - S4 from frame settings
     - 82
     - -0.095
     - -0.293
     - ``u_regs.frame_solver_fields[3]_reg/Q`` to ``g_lane[11].u_lane.multiplicand_q[1]_reg/D``
   * - meas_valid to frame gate
     - 2
     - +0.060
     - 0
     - ``meas_valid`` to ``u_regs.u_gate_frame.u_cell/GATE``

All eight lane gate endpoints fail, and they carry most of the negative slack.
The end of the worst path:

.. code-block:: text

     1    0.018    0.224    0.357    3.887 ^ _138994_/Y (sg13g2_nand2_1)
     5    0.176    1.112    0.951    4.838 ^ fanout28492/X (sg13g2_buf_1)
     4    0.274    0.872    1.014    5.852 ^ place24199/X (sg13g2_buf_2)
     4    0.114    0.722    0.870    6.721 ^ fanout28480/X (sg13g2_buf_1)
     8    0.132    0.831    0.904    7.625 ^ fanout28479/X (sg13g2_buf_1)
                   0.831    0.019    7.644 ^ g_lane[6].u_lane.u_gate_accumulator.u_cell_1/GATE (sg13g2_slgcp_1)
   ...
                           -0.365    7.354   library setup time
                                    -0.290   slack (VIOLATED)

In R021 the worst of these paths has the same cells, but it is launched 0.085 ns earlier and two of its buffers drive less wire (``place24480`` 0.242 pF against 0.343 pF, ``place24199`` 0.209 pF against 0.274 pF).
It arrives at 7.228 ns, 0.416 ns earlier than in R016.

Loop stages
-----------

Worst setup slack of each stage at slow, in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - R021 at 7.299 ns
     - R021 at 6.666 ns
     - R016 at 6.666 ns
   * - S1 lane product
     - +2.284
     - +1.670
     - +1.611
   * - S2 slice reduction
     - +0.880
     - +0.266
     - +0.373
   * - S3 solver sum
     - +1.346
     - +0.732
     - +0.661
   * - S4 shift, clamp, broadcast
     - +1.648
     - +1.034
     - +1.492
   * - SRAM read capture
     - +0.970
     - +0.356
     - +0.340

Every stage keeps positive slack on both layouts, S2 with the least.

Against the estimates
---------------------

Every path in these tables loses exactly 0.614 ns from 7.299 ns to 6.666 ns at R021, the 0.633 ns of period less the 0.019 ns of uncertainty, because no budget on them scales with the period (``meas_valid`` keeps its 2.9 ns input delay).
The plan's arithmetic estimates agree with the measured figures to the rounding wherever they were taken from the layout that we timed:

.. list-table::
   :header-rows: 1

   * - class
     - estimate (ns)
     - R022 on R021 (ns)
     - R022 on R016 (ns)
   * - bank read capture
     - -0.08
     - -0.082
     - -0.148
   * - meas_valid to frame gate
     - -0.01
     - -0.009
     - +0.060
   * - step_first to lane gates
     - -0.29 (R016's layout)
     - +0.125
     - -0.290
   * - frame settings to lanes
     - -0.26 (R007's layout)
     - +0.074
     - -0.095
   * - SRAM read capture
     - +0.36
     - +0.356
     - +0.340
   * - S2 slice reduction
     - +0.27
     - +0.266
     - +0.373
   * - S3 solver sum
     - +0.73
     - +0.732
     - +0.661
   * - S4 shift, clamp, broadcast
     - +1.04
     - +1.034
     - +1.492
   * - S1 lane product
     - +1.67
     - +1.670
     - +1.611

The estimate for the frame settings came from R007's layout, which is no longer available, so R016's -0.095 ns (82 endpoints) is the nearest measured figure, and R021 has +0.074 ns on 3 endpoints.
The lane gates and the frame settings move by 0.42 ns and 0.17 ns between the two layouts, so the grade's figures for them will come from its own layout rather than from either release.
One class outside the estimates is under the threshold at R021, ``u_solver.read_entry[1]_reg`` to ``u_solver.current_q[6]_reg`` at +0.114 ns (one endpoint, label "solver").

Failure check
-------------

The script was run once with a SPEF name that does not exist, and once with a copy of the grade's SDC (outside the repository) in which ``meas_last`` was misspelled.
Both sessions exited with status 1 and wrote no table:

.. code-block:: text

   Error: class_slack.tcl, 25 /var/cache/fce-rel12b-build/fce/final_slower.spef does not exist

   [WARNING STA-0366] port 'meas_lastt' not found.
   Error: class_slack.tcl, 54 read_sdc /var/cache/fce-150-build/sta/bad/fce_150_func_bad_name.sdc gave 1 warnings, see above

``scripts/worst_paths.tcl`` with the moved rules was run once on R021's base at 7.299 ns, func mode at slow, and gave R021's three worst paths with the new labels (bank read capture +0.532, meas_valid to frame gate +0.605 and +0.606).

Not run
-------

- Hold at the fast corner, for either database.
- Shift mode, whose constraints (``constraints/fce_shift.sdc``) do not change with the grade.
- The second and third revisions (``fce_eco``, ``fce_meco``) and R016 at 7.299 ns.
- R007's layout, which is not available.
- Any flow stage. Nothing was resized or rerouted, so these figures are those of layouts built for 7.299 ns.

Every search prints ``[WARNING STA-1010] No common period was found between clocks core_clk and cfg_clk``, as in R021's own path logs.
It comes after the files are read, and the crossings are timed by their ``set_max_delay`` bounds.
The tables, path reports and logs are kept in the build cache and are not part of the repository.

Release 1.2 power
=================

Release 1.2 keeps release 1.1's function, cycle for cycle at every port,
and must bring the partition's power on the workload (sign-off's power_mw,
typical corner) from 54.06 mW to at most 45.9 mW, and the chip's from
248.42 mW to at most 216.0 mW. The chip holds four partitions, so the
8.16 mW that each partition must save gives 32.6 mW at the chip, against
the 32.4 mW that the chip's goal needs.

This first part shows where release 1.1's partition spends its power and
what each candidate change would save.

Release 1.1's breakdown
-----------------------

We read release 1.1's release run, runs 26 and 27 of the runs table. From
the partition's sign-off folder we took the per-instance power table of the
power check, the final netlist, the workload activity that the power check
annotated, the Liberty files that it read and the report. The partition's
own script flow/power/breakdown.py gives every table in this section from
these files, unedited. It was run from the working tree on the partition's
sign-off folder in the release run's build, and took 10 to 14 s::

    python3 flow/power/breakdown.py RELEASE_BUILD/signoff/ddt_corr_1p1

The power check of that run passed, and its report.json holds these lines::

    "text": "100 % (at least 95), of 195687 pins"
    "text": "54.06 mW on the run test=workload, mode func, corner typ_1p20V_25C"
    "activity comes from a run without cell delays, so glitch power is left out"
    "power_mw": 54.062688046952445,
    "internal_power_mw": 41.16536682889012,
    "switching_power_mw": 12.88288310323599,
    "leakage_power_mw": 0.014438001536941011,
    "clock_power_mw": 18.589924487726712,
    "sequential_power_mw": 27.566555117430227,
    "combinational_power_mw": 5.528950552045921,
    "macro_power_mw": 2.3772578897478525,

The script stops with an error when the table's total differs from power_mw
by more than 0.01 mW, when a line of the table cannot be read, or when an
instance of the table is missing from the netlist. Given copies of the
table (--table), it stopped with exit 1 each time::

    breakdown: cut_mid.tsv:175579: last line has no newline, so the table is cut short
    breakdown: the table sums to 54.0094 mW of total power, and the report gives power_mw = 54.0627 mW
    breakdown: bad_number.tsv:1000: not a number: 'abc'
    breakdown: instances of the table missing from the netlist: 1 (first: g_engine[0].u_engine.u_lag.sum_x[156]$_DFF_PN0_)

The copies were the table cut in mid-line, the table without the row of
one clock buffer (53 uW), a number replaced by text, and a register
renamed. A netlist cut short (--netlist) stopped it too ("expected ')',
found 'the end of the file'").

How the power is attributed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock network is traced from the clk port through buffers and clock
  gates down to register and macro clock pins. Its cells take the switching
  power of the nets that they drive, so the clock wiring is in it.
- Registers and macros belong to units by their names in the flat netlist
  (for example g_engine[0].u_engine.u_lag.sum_i[156]$_DFF_PN0_).
- A logic cell goes to the unit whose register, macro or clock-gate enable
  reaches it through the fewest logic cells, walking back from data,
  enable, scan and reset pins. A cell that several units reach at the same
  depth is split evenly among them. A macro unit holds the logic whose
  first sink is a macro input (address, data and enables).
- An enable gate's own enable logic goes to the unit that holds most of
  the registers behind it. The engine gates' enable logic goes to the
  partition top.
- The C/A generators (u_dgen, u_tgen) have no registers of their own. Their
  cells sit with the ring positions and stage registers that load their
  outputs (context ring, pipeline and drain control), and we did not
  separate them.
- Each clock tree cell is split over the register and macro clock pins
  below it, which gives every unit a share of the tree.

The four groups equal sign-off's clock, sequential, combinational and macro
figures to the last digit shown.

.. table:: Power by group (mW)

   ===================  =======  ========  =========  =======  ======  =========  ===============
   Group                Cells    Internal  Switching  Leakage  Total   Share (%)  Sign-off figure
   ===================  =======  ========  =========  =======  ======  =========  ===============
   clock network        3,607    10.160    8.428      0.0015   18.590  34.4       18.590
   registers            10,554   26.663    0.896      0.0074   27.567  51.0       27.567
   combinational logic  39,659   1.972     3.552      0.0051   5.529   10.2       5.529
   memories             3        2.371     0.006      0.0005   2.377   4.4        2.377
   physical cells       216,137  0.000     0.000      0.0000   0.000   0.0
   partition            269,960  41.165    12.883     0.0144   54.063  100.0      54.063
   ===================  =======  ========  =========  =======  ======  =========  ===============

The clock network is a third of the partition. The buffers that drive the
enable gates' clock pins (4.30 mW) and those that drive only other buffers
(4.18 mW) run at nearly every edge.

.. table:: Clock network by role (mW)

   ================================================  =====  ========  =========  =====  =================================
   Cells                                             Count  Internal  Switching  Total  Clock edges a cycle at the output
   ================================================  =====  ========  =========  =====  =================================
   engine clock gates                                2      0.008     0.005      0.013  1.000
   enable clock gates (synthesis)                    1,290  2.718     0.060      2.778  0.055
   buffers that drive register or memory clock pins  1,887  3.298     4.023      7.321  0.349
   buffers that drive clock gates                    240    2.080     2.215      4.295  1.000
   buffers that drive buffers only                   187    2.057     2.125      4.182  0.963
   cells without outputs (port diode)                1      0.000     0.000      0.000
   ================================================  =====  ========  =========  =====  =================================

A buffer counts as driving clock pins when any load of its output is a register or memory clock pin. Switching power is that of the net that the cell drives.

.. table:: Enable clock gates

   =======================================  =====  =========================================
   Figure                                   Value  Note
   =======================================  =====  =========================================
   enable gates                             1,290  2.778 mW in all, 2.154 uW each on average
   distinct enable nets                     523
   registers behind them                    6,175  4.8 a gate
   gates open in more than half the cycles  58     274 registers behind them, gates 0.256 mW
   =======================================  =====  =========================================

The two engines are alike to within 0.03 mW a unit.

.. table:: Engines by unit (mW)

   ======================================  ===================  ============================  ===========  ===========
   Unit                                    Registers an engine  Logic cells an engine (mean)  g_engine[0]  g_engine[1]
   ======================================  ===================  ============================  ===========  ===========
   carrier NCO, direct (u_dca)             128                  462                           0.290        0.285
   carrier NCO, translated (u_tca)         128                  659                           0.342        0.337
   code NCO, direct (u_dco)                128                  455                           0.357        0.357
   code NCO, translated (u_tco)            128                  482                           0.372        0.365
   early/prompt/late correlators (u_epl)   768                  1,573                         1.527        1.534
   translated-noise correlator (u_tnoise)  192                  425                           0.375        0.397
   lag sums (u_lag)                        768                  4,568                         5.653        5.678
   drain bank (u_lag)                      768                  1,216                         4.379        4.368
   sample copies (u_lag)                   48                   280                           0.514        0.519
   coherent store macro (u_sums)           0                    509                           1.209        1.213
   coherent store registers (u_sums)       33                   19                            0.099        0.123
   context ring                            1,128                2,566                         0.412        0.433
   pipeline and drain control              135                  442                           0.794        0.796
   engine, without its clock tree          4,352                13,656                        16.323       16.406
   ======================================  ===================  ============================  ===========  ===========

A logic cell that several units reach at the same depth is shared evenly, so counts can be fractions.

.. table:: Partition by unit (mW)

   =================================================  =========  ===========  ==============  ================  ===========  ==========  =========
   Unit                                               Registers  Other cells  Registers (mW)  Other cells (mW)  Macros (mW)  Total (mW)  Share (%)
   =================================================  =========  ===========  ==============  ================  ===========  ==========  =========
   carrier NCO, direct (u_dca), 2 engines             256        924          0.443           0.132             0.000        0.575       1.1
   carrier NCO, translated (u_tca), 2 engines         256        1,318        0.454           0.226             0.000        0.680       1.3
   code NCO, direct (u_dco), 2 engines                256        910          0.512           0.202             0.000        0.714       1.3
   code NCO, translated (u_tco), 2 engines            256        965          0.532           0.206             0.000        0.737       1.4
   early/prompt/late correlators (u_epl), 2 engines   1,536      3,147        2.249           0.812             0.000        3.061       5.7
   translated-noise correlator (u_tnoise), 2 engines  384        850          0.547           0.225             0.000        0.772       1.4
   lag sums (u_lag), 2 engines                        1,536      9,136        8.577           2.754             0.000        11.331      21.0
   drain bank (u_lag), 2 engines                      1,536      2,432        8.622           0.126             0.000        8.747       16.2
   sample copies (u_lag), 2 engines                   96         560          0.748           0.285             0.000        1.033       1.9
   coherent store macro (u_sums), 2 engines           0          1,018        0.000           0.079             2.343        2.422       4.5
   coherent store registers (u_sums), 2 engines       66         37           0.222           0.001             0.000        0.222       0.4
   context ring, 2 engines                            2,256      5,132        0.752           0.094             0.000        0.845       1.6
   pipeline and drain control, 2 engines              270        883          1.361           0.229             0.000        1.590       2.9
   tracking unit (u_track)                            1,529      6,915        0.899           0.104             0.000        1.003       1.9
   noncoherent store macro (u_track)                  0          1,671        0.000           0.021             0.034        0.055       0.1
   noncoherent store registers (u_track)              33         30           0.026           0.001             0.000        0.026       0.0
   multiplier (u_track.u_mul)                         146        2,051        0.804           0.006             0.000        0.810       1.5
   partition top registers                            142        283          0.822           0.029             0.000        0.850       1.6
   clock gates and tree                                          3,607        0.000           18.590            0.000        18.590      34.4
   cells that reach no sink                                      1,397        0.000           0.000             0.000        0.000       0.0
   physical cells (fill)                                         216,137      0.000           0.000             0.000        0.000       0.0
   partition                                          10,554     259,403      27.567          24.119            2.377        54.063      100.0
   =================================================  =========  ===========  ==============  ================  ===========  ==========  =========

A macro unit holds the logic whose first sink is a macro input pin. The clock tree is given to the units below it in a later table.

.. table:: Clock tree by the units it clocks (mW)

   =================================================  ==========  ============  ============  ==========  ============  ======
   Unit                                               Clock pins  Leaf buffers  Enable gates  Upper tree  Engine gates  Total
   =================================================  ==========  ============  ============  ==========  ============  ======
   carrier NCO, direct (u_dca), 2 engines             256         0.109         0.082         0.240       0.000         0.431
   carrier NCO, translated (u_tca), 2 engines         256         0.139         0.082         0.243       0.000         0.464
   code NCO, direct (u_dco), 2 engines                256         0.140         0.081         0.226       0.000         0.448
   code NCO, translated (u_tco), 2 engines            256         0.118         0.081         0.229       0.000         0.428
   early/prompt/late correlators (u_epl), 2 engines   1,536       0.672         0.473         1.140       0.002         2.287
   translated-noise correlator (u_tnoise), 2 engines  384         0.190         0.118         0.337       0.001         0.646
   lag sums (u_lag), 2 engines                        1,536       2.123         0.000         0.986       0.002         3.111
   drain bank (u_lag), 2 engines                      1,536       2.122         0.000         0.995       0.002         3.119
   sample copies (u_lag), 2 engines                   96          0.134         0.000         0.064       0.000         0.198
   coherent store macro (u_sums), 2 engines           4           0.019         0.000         0.019       0.000         0.038
   coherent store registers (u_sums), 2 engines       66          0.042         0.043         0.031       0.000         0.116
   context ring, 2 engines                            2,256       0.212         0.997         1.860       0.003         3.072
   pipeline and drain control, 2 engines              270         0.435         0.070         0.291       0.000         0.797
   tracking unit (u_track)                            1,529       0.327         0.599         1.445       0.000         2.371
   noncoherent store macro (u_track)                  1           0.003         0.000         0.001       0.000         0.004
   noncoherent store registers (u_track)              33          0.006         0.016         0.025       0.000         0.047
   multiplier (u_track.u_mul)                         146         0.253         0.135         0.150       0.000         0.538
   partition top registers                            142         0.277         0.000         0.196       0.000         0.473
   partition                                          10,559      7.321         2.778         8.477       0.013         18.590
   =================================================  ==========  ============  ============  ==========  ============  ======

Each cell of the tree is split evenly over the register and memory clock pins below it. Leaf buffers drive clock pins, the upper tree is every other buffer.

.. table:: Registers by clock gating (mW)

   =================================================  ============  =====  ================  =====  ============  =====  ===========  =======  =========  ============
   Unit                                               Free-running  mW     Engine gate only  mW     Enable-gated  mW     Gated edges  Toggles  Quiet (%)  Leaf buffers
   =================================================  ============  =====  ================  =====  ============  =====  ===========  =======  =========  ============
   carrier NCO, direct (u_dca), 2 engines             0                    64                0.401  192           0.042  0.013        0.256    16         0.105
   carrier NCO, translated (u_tca), 2 engines         0                    64                0.410  192           0.044  0.013        0.265    16         0.135
   code NCO, direct (u_dco), 2 engines                0                    64                0.470  192           0.042  0.013        0.385    0          0.136
   code NCO, translated (u_tco), 2 engines            0                    64                0.473  192           0.058  0.013        0.386    0          0.114
   early/prompt/late correlators (u_epl), 2 engines   0                    384               1.882  1,152         0.366  0.012        0.084    58         0.648
   translated-noise correlator (u_tnoise), 2 engines  0                    96                0.468  288           0.078  0.012        0.084    56         0.184
   lag sums (u_lag), 2 engines                        0                    1,536             8.577  0                                 0.168    0          2.123
   drain bank (u_lag), 2 engines                      0                    1,536             8.622  0                                 0.046    0          2.122
   sample copies (u_lag), 2 engines                   0                    96                0.748  0                                 0.363    0          0.134
   coherent store registers (u_sums), 2 engines       0                    2                 0.009  64            0.213  0.382        0.026    0          0.003
   context ring, 2 engines                            0                    30                0.153  2,226         0.599  0.036        0.003    87         0.080
   pipeline and drain control, 2 engines              0                    166               1.154  104           0.207  0.406        0.247    12         0.369
   tracking unit (u_track)                            134           0.719  0                        1,395         0.180  0.011        0.007    85         0.285
   noncoherent store registers (u_track)              1             0.006  0                        32            0.020  0.076        0.051    0          0.002
   multiplier (u_track.u_mul)                         0                    0                        146           0.804  1.000
   partition top registers                            142           0.822  0                        0                                 0.097    72         0.277
   =================================================  ============  =====  ================  =====  ============  =====  ===========  =======  =========  ============

Gated edges: clock edges a cycle at the enable-gated registers. Toggles, quiet and leaf buffers are those of the other registers: output toggles a cycle, the share that toggles in fewer than 1% of the cycles, and their share of the leaf buffers in mW. Rates are per core cycle of the workload.

What the tables show:

- 4,102 registers sit behind the engine gates alone, which were open 99.9%
  of the workload. They take 23.37 mW, 43% of the partition, and about
  20.0 mW of that is their clock edges (4.885 uW a register at one edge a
  cycle, from the fit below).
- The lag sums and the drain bank are 3,072 of these registers. With their
  logic they take 20.08 mW, and their share of the clock tree is 6.23 mW,
  so together they are 49% of the partition.
- The drain bank's registers toggle 0.046 times a cycle, because the bank
  holds data for 32 cycles of each 80-cycle pass and shifts zeros in the
  rest.
- The context ring is already behind enable gates (0.036 clock edges a
  cycle). With its logic it takes 0.85 mW, but its share of the tree is
  3.07 mW, nearly all of it in the enable gates above its 2,226 gated
  registers (1.00 mW) and in the upper tree that drives them (1.86 mW).
- 58 enable gates are open in more than half the cycles. The multiplier's
  gates are among them, because their enable (go_a) is low only during a
  seed write, and its 146 registers take 0.80 mW at 1.000 clock edges a
  cycle.
- The two coherent stores take 2.34 mW in their macros. The kit's models
  give power for both macro types at all three corners (slow, typical and
  fast), so these figures do not rest on a typical-only model. Sign-off
  used the typical one. Their clock-pin energy is a scalar a rising edge,
  and zero at every corner while the macro is not enabled.

Candidates
----------

Every saving below is an estimate from release 1.1's table. None of the
changes has been made or run here. We fitted the power of the 10,470
sg13g2_sdfrbpq_1 registers against their clock edges and output toggles a
cycle. The fit matches the registers behind the engine gates alone (23.48
against 23.29 mW) and the free-running ones (1.43 against 1.52 mW). It
falls short by 0.122 uW a register for the enable-gated ones, so each
register that a candidate newly gates is charged that much.

.. table:: Figures for the estimates

   ===============================================  ===========================  ================================
   Figure                                           Value                        Note
   ===============================================  ===========================  ================================
   register cell fitted                             sg13g2_sdfrbpq_1             10,470 registers
   energy a clock edge                              0.0382 pJ                    4.885 uW at one edge a cycle
   energy an output toggle                          0.0523 pJ                    6.680 uW at one toggle a cycle
   fit against the table, enable-gated              1.820 mW against 2.564 mW    6,111 registers
   fit against the table, engine gate only          23.479 mW against 23.285 mW  4,087 registers
   fit against the table, free-running              1.427 mW against 1.516 mW    272 registers
   excess of an enable-gated register over the fit  0.122 uW                     charged to newly gated registers
   core clock in the workload                       127.765 MHz
   cycles between pass ends (rotate)                80.01
   in_valid high, mean of the engines               79.92%
   s2_valid high, mean of the engines               76.13%
   drain_write high, mean of the engines            38.06%
   ===============================================  ===========================  ================================

The fit takes every register of the commonest register cell: its power less leakage against its clock edges and output toggles a cycle.

For each candidate the registers save the fitted energy of the clock edges
that the new enable stops, and their data toggles are kept. The leaf
buffers that drive their clock pins save in the same ratio. The low figure
also pays for new enable gates at the present 4.8 registers a gate
(2.154 uW each, at every edge). The high figure adds the registers' share
of the upper tree, as if one gate sat at the top of their subtree, and pays
for no gate. For the drain bank clocked for its shifts, the lag sums, the
sample copies and the working positions, the enable stops the clock exactly
in the cycles in which release 1.1 reloads a register with its own value,
so every register keeps its release 1.1 value. We checked that by reading
the RTL, not by a run. The other candidates change register contents that
no port sees, under the conditions given with each.

- Drain bank, loaded once a pass (8.63 to 10.49 mW). The bank loads the
  64 sums at the pass end and holds them, and the drain takes lag
  write_lag through a 32-way multiplexer of 24 bits in each engine. The
  clock then runs once in 80.01 cycles. The multiplexer's power is not
  counted.
- Drain bank, clocked at its load and the 32 shifts after it (4.78 to
  6.24 mW). The bank keeps its shift but stops in the 47 cycles of each
  pass in which it holds only zeros. The enable must cover every load,
  including the pass of a slot without a satellite, whose stale sums the
  bank also takes in and must shift out before the next load.
- Lag sums, clocked only with a sample (1.42 to 2.53 mW). An idle cycle
  adds zero, so the sums need an edge only when s2_valid is high, 76.13%
  of the workload. That is below the 80% of a pass because s2_valid also
  needs a satellite in the slot. At 80% the saving would be about 0.4 mW
  smaller.
- Correlator working positions (u_epl and u_tnoise), clocked with a sample
  or a rotation (0.44 to 0.83 mW), and NCO working positions (u_dca, u_tca,
  u_dco, u_tco), clocked with a step or a rotation (0.25 to 0.47 mW). Both
  working positions load their own value when neither happens. Positions 1
  to 3 are already behind enable gates. The duty is that of s2_valid, the
  registered copy of the step, plus one rotation a pass.
- Sample copies, clocked with a sample and the cycle after it (0.08 to
  0.15 mW). Between passes they hold zero.
- Multiplier, clocked only while lane A has a job (0.95 mW). Lane A is busy
  at most 1.5% of the cycles (the sum of its job bits' duties), and we add
  three cycles after each job to let the pipeline settle. Its gates exist,
  so there is no gate cost. This holds only if no job step reads the
  product within three cycles of the job's start, since the product would
  then hold the last job's value instead of zero.
- Configuration input registers cfgq_addr and cfgq_data, loaded only with
  cfg_valid (0.27 to 0.34 mW). This holds only if the tracking unit uses
  them only with cfgq_valid. Its store takes cfg_addr as the default
  address while the store is disabled, which no port sees.
- Memory clocks (0.04 mW at most). The macros' models take no clock-pin
  energy while the macro is not enabled, so gating their clocks saves only
  the tree share of their five clock pins. We do not propose it.
- One enable gate per distinct enable net (1.65 mW, the gates alone). The
  synthesis placed 1,290 enable gates on 523 distinct enable nets. Sharing
  one gate per net would remove 767 gates. The drop in the 240 buffers that
  drive gate clock pins (4.30 mW) is not counted, nor the buffers that a
  larger gated net needs. This is a synthesis setting, not an RTL change.

.. table:: Candidate savings (mW)

   ============================================================================  ===============  =======================  =====  =========  ============  ==========  =====  =====  ======
   Candidate                                                                     Registers        Clock edges a cycle now  After  Registers  Leaf buffers  Upper tree  Costs  Low    High
   ============================================================================  ===============  =======================  =====  =========  ============  ==========  =====  =====  ======
   drain bank loaded once a pass and read through a multiplexer                  1,536            1.000                    0.012  7.409      2.096         0.982       0.878  8.627  10.487
   drain bank clocked at its load and the 32 shifts after it                     1,536            1.000                    0.412  4.408      1.247         0.585       0.878  4.777  6.240
   lag sums clocked only with a sample                                           1,536            1.000                    0.761  1.791      0.507         0.235       0.878  1.420  2.533
   sample copies clocked only with a sample and the cycle after                  96               1.000                    0.773  0.106      0.030         0.015       0.055  0.082  0.151
   correlator working positions clocked only with a sample or a rotation         480              1.000                    0.774  0.530      0.188         0.111       0.274  0.444  0.829
   NCO working positions clocked only with a step or a rotation                  256              1.000                    0.774  0.283      0.111         0.071       0.146  0.247  0.465
   multiplier clocked only while lane A has a job                                146              1.000                    0.016  0.701      0.249         0.000       0.000  0.951  0.951
   configuration input registers loaded only with cfg_valid                      44               1.000                    0.000  0.215      0.076         0.053       0.025  0.266  0.344
   memory clocks gated with their enables (tree share of their clock pins only)  5 clock pins                                                                                        0.042
   one enable gate per distinct enable net (the gates alone)                     767 gates fewer                                                                                     1.652
   ============================================================================  ===============  =======================  =====  =========  ============  ==========  =====  =====  ======

Registers: the fitted energy of the clock edges saved. Costs: new enable gates at the present count of registers a gate, and the excess of an enable-gated register over the fit. Low: registers and leaf buffers less costs. High: registers and their whole tree share, under one gate at the top of their subtree.

Summed, the RTL candidates other than the drain bank give 3.41 to 5.27 mW.
With the bank loaded once a pass the partition would save 12.04 to
15.76 mW and reach 42.0 to 38.3 mW. With the bank clocked only for its
shifts it would save 8.19 to 11.51 mW and reach 45.88 to 42.55 mW. That
meets the 45.9 mW goal by 0.02 mW at the low end, too little to rely on
without the gate sharing. The low figures of different candidates add,
because each register and its leaf-buffer share are counted once. The
upper-tree figures do not add exactly, since the tree is rebuilt.

Not covered here:

- The multiplexer of the once-a-pass drain bank, and the enable logic of
  each candidate.
- The rebuilt clock tree, whose upper part can only be bounded.
- Glitch power, which sign-off leaves out as well.
- The chip's own run, which we did not break down. The chip figures above
  scale the partition by four.

Release 1.2's changes
---------------------

The breakdown chose the changes. The drain bank and the lag sums are 64%
of the registers' power and 40% of the tree's, so we took the drain bank
loaded once a pass, and gated the lag sums, the sample copies and the
working positions of the NCOs and correlators (eco/1.2). The multiplier
and the configuration registers were left for later: their conditions are
not proved by the bench, and the goal did not need them.

Two layouts were judged before the sign-off run, both from a synthesis of
release 1.2's RTL at release 1.1's outline (runs 28 and 29 of the runs
table):

- The first took the synthesis as release 1.1 had it. Every enable of the
  new registers became its own gates of at most 8 registers, 2,068 gates
  against 1,292, each with a tie cell, and the tree builder took inverters
  for the tree (5,883 clock cells against 2,314). Sign-off's power check
  read 46.176 mW, over the goal, with the clock network at 19.31 mW, above
  release 1.1's 18.59 mW; the enable gates alone took 5.29 mW. The routed
  utilization was 65.7% against the specification's 64%.
- The second lets synthesis put up to 32 registers behind one gate, and
  keeps the tree to buffers, with release 1.1's pins from a table of its
  final DEF (tools/corr_1p2.mk, flow/ddt_corr/config_1p2.mk). It has 1,278
  enable gates and 1,782 clock buffers, and a routed utilization of 63.4%.
  Its whole sign-off run in the working build (run 30) read 41.076 mW.

Before and after
~~~~~~~~~~~~~~~~

From flow/power/breakdown.py on release 1.1's release run and on release
1.2's sign-off run in the working build (run 30), both at the typical
corner on the workload:

.. table:: Power by group (mW)

   ===================  ========  =========  =======  ======  ========  =========  =======  ======  ======
   Group                1.1 int.  1.1 sw.    1.1 lk.  1.1     1.2 int.  1.2 sw.    1.2 lk.  1.2     Change
   ===================  ========  =========  =======  ======  ========  =========  =======  ======  ======
   clock network        10.160    8.428      0.0015   18.590  8.288     6.151      0.0014   14.440  -4.150
   registers            26.663    0.896      0.0074   27.567  17.753    0.840      0.0075   18.601  -8.966
   combinational logic  1.972     3.552      0.0051   5.529   1.936     3.717      0.0049   5.657   +0.128
   memories             2.371     0.006      0.0005   2.377   2.371     0.007      0.0005   2.378   +0.001
   partition            41.165    12.883     0.0144   54.063  30.348    10.714     0.0144   41.076  -12.987
   ===================  ========  =========  =======  ======  ========  =========  =======  ======  ======

The memory figures rest on the kit's memory models at the typical corner;
the memories did not change.

.. table:: Power by unit, both engines, with each unit's share of the clock tree (mW)

   ========================================  =======  =========  =======  =========  ======
   Unit                                      1.1      1.1 tree   1.2      1.2 tree   Change
   ========================================  =======  =========  =======  =========  ======
   drain bank (hold and head in 1.2)         8.747    3.119      2.076    1.338      -8.452
   lag sums                                  11.331   3.111      9.806    3.409      -1.227
   early/prompt/late correlators             3.061    2.287      2.694    1.853      -0.801
   translated-noise correlator               0.772    0.646      0.665    0.488      -0.265
   four NCOs                                 2.706    1.771      2.501    1.234      -0.742
   sample copies                             1.033    0.198      1.231    0.328      +0.328
   context ring                              0.845    3.072      0.744    2.157      -1.016
   tracking unit with its multiplier         1.813    2.909      1.763    2.173      -0.786
   other units                               5.255    1.477      5.156    1.458      -0.118
   ========================================  =======  =========  =======  =========  ======

The units' figures without the tree sum to the registers, logic and
memories; the tree columns sum to the clock network.

Each change against its estimate from release 1.1's breakdown:

.. table:: Savings (mW)

   ==========================================  ===============  ========
   Change                                      Estimate         Measured
   ==========================================  ===============  ========
   drain bank loaded once a pass               8.63 to 10.49    8.45
   lag sums clocked only with a sample         1.42 to 2.53     1.23
   correlator working positions                0.44 to 0.83     1.07
   NCO working positions                       0.25 to 0.47     0.74
   sample copies                               0.08 to 0.15     -0.33
   up to 32 registers a gate (synthesis)       up to 1.65       1.80
   ==========================================  ===============  ========

The drain bank fell just short of its low estimate because its
multiplexer was not counted; its hold register now takes 0.03 clock edges
a cycle. The lag sums' tree share rose by 0.30 mW, since their gates now
sit above their leaf buffers. The sample copies got no gate: synthesis
keeps their four copies as they are, and their new enable multiplexer
costs more than it saves. The synthesis limit is read from the context
ring's and the tracking unit's tree shares, whose registers did not
change. The correlators' and NCOs' measured savings include their share
of the same tree change.

Timing, cells and area
~~~~~~~~~~~~~~~~~~~~~~

.. table:: Margins before and after (sign-off's figures)

   ========================================  ==============  ==============
   Figure                                    Release 1.1     Release 1.2
   ========================================  ==============  ==============
   setup slack, slow corner (ns)             +0.190          +0.560
   hold slack, fast corner (ns)              +0.076          +0.053
   cells at synthesis                        43,171          43,245
   registers                                 10,554          10,616
   placed cells                              53,820          52,792
   cell area (um2)                           1,113,967       1,105,955
   utilization, routed (floorplan check)     63.8%           63.4%
   wire length (um)                          2,915,456       2,955,117
   clock latency / skew (ns)                 1.766 / 0.177   1.794 / 0.152
   port skew (ns)                            0.116           0.077
   static drop, sign-off (%)                 0.039           0.032
   ========================================  ==============  ==============

The power work spent 0.023 ns of the fast corner's hold margin. Setup
slack rose by 0.37 ns and utilization fell by 0.4 points; we did not trace
either to one cause, since the partition was laid out anew.

Not covered here: the chip's own power, which its sign-off run gives
(runs/release-1.2.rst), and glitch power, which sign-off leaves out.

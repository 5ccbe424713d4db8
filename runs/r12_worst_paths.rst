.. ==========================================================================
.. r12_worst_paths.rst : worst setup and hold paths and the worst slew of R12
.. ==========================================================================

=========================================
R12 Worst setup and hold paths
=========================================

Excerpts of the sign-off's timing reports on R12 after the timing ECO
(``make signoff`` in the project's checkout, the run whose verdict is
SIGNOFF PASS, ``build/signoff/full/timing``), with the parasitics that the
sign-off extracts. Times in ns, capacitance in fF. Each path is the worst
of the ``clk`` group in its report.

Worst setup path, ``func`` at SS
================================

A product of the transform's correction multiplier: a radius register fans
out through a repair buffer, a placement buffer and an AND gate into a
placement buffer with 28 loads, and on into the partial-product and carry
logic of one multiplier half (a chain of majority cells), at +5.3 ps,
above the ECO's setup margin of 5 ps. The capture register's clock
arrives 41 ps before the launch's (308.6 against 350.0 ps at SS), and the
path pays for that.

.. code-block:: text

   Startpoint: u_transform.delta_radius[7]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_transform.u_dc.partial_high[21]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    8.2522    0.0351    0.0145    0.0145 ^ clk (in)
        1    2.7469    0.0136    0.0269    0.0414 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.0268    0.0122    0.0228    0.0642 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.9051    0.0129    0.0229    0.0872 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.3990    0.0109    0.0227    0.1099 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2   10.3587    0.0187    0.0244    0.1342 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        1    7.9494    0.0164    0.0282    0.1624 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    8.2675    0.0169    0.0315    0.1939 ^ clkbuf_1_0_1_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2   10.7313    0.0192    0.0272    0.2211 ^ clkbuf_2_1_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4    8.9107    0.0175    0.0306    0.2517 ^ clkbuf_3_3_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.9990    0.0157    0.0267    0.2784 ^ clkbuf_5_14_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       14   34.2487    0.0408    0.0381    0.3164 ^ clkbuf_6_28__f_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       15    8.7188    0.0183    0.0333    0.3497 ^ clkbuf_leaf_301_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0183    0.0002    0.3500 ^ u_transform.delta_radius[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2325    0.0293    0.0631    0.4130 v u_transform.delta_radius[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3    3.4017    0.0208    0.0346    0.4476 v rebuffer29639/Y (BUFx2_ASAP7_75t_L)
        2    1.7597    0.0138    0.0281    0.4757 v place26598/Y (BUFx2_ASAP7_75t_L)
        5    4.6829    0.0240    0.0277    0.5034 v _112970_/Y (AND2x2_ASAP7_75t_SL)
       28   21.2835    0.0360    0.0298    0.5332 v place25303/Y (BUFx6f_ASAP7_75t_SL)
        1    0.6376    0.0155    0.0367    0.5699 v _121020_/Y (AO21x1_ASAP7_75t_L)
        1    0.5615    0.0141    0.0257    0.5956 v _121021_/Y (AO21x1_ASAP7_75t_L)
        2    2.1373    0.0286    0.0339    0.6295 v _121023_/Y (AO221x1_ASAP7_75t_SL)
        1    0.9456    0.0131    0.0310    0.6605 ^ _121058_/Y (XNOR2x2_ASAP7_75t_SL)
        3    3.1863    0.0233    0.0475    0.7080 v _121059_/Y (XNOR2x2_ASAP7_75t_L)
        1    0.5927    0.0123    0.0366    0.7446 v _121065_/Y (MAJx2_ASAP7_75t_L)
        2    2.6436    0.0290    0.0350    0.7796 v _121066_/Y (AO21x1_ASAP7_75t_L)
        3    2.6821    0.0193    0.0343    0.8139 v _121093_/Y (MAJx2_ASAP7_75t_SL)
        3    1.8575    0.0148    0.0261    0.8400 v _121094_/Y (OR2x2_ASAP7_75t_SL)
        1    0.4280    0.0123    0.0250    0.8650 v _121105_/Y (OR3x1_ASAP7_75t_SL)
        2    1.7277    0.0211    0.0375    0.9025 v _121107_/Y (OA211x2_ASAP7_75t_SL)
        2    1.1601    0.0138    0.0304    0.9329 v _121109_/Y (MAJx2_ASAP7_75t_SL)
        2    1.2721    0.0127    0.0233    0.9563 v _121110_/Y (OR2x2_ASAP7_75t_SL)
        2    2.7991    0.0195    0.0295    0.9857 v _121113_/Y (OA22x2_ASAP7_75t_SL)
        2    1.8035    0.0160    0.0323    1.0180 v _121116_/Y (MAJx2_ASAP7_75t_SL)
        2    1.7319    0.0159    0.0285    1.0464 v _121117_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9229    0.0279    0.0170    1.0634 ^ _121119_/Y (AOI21x1_ASAP7_75t_SL)
        4    2.6571    0.0208    0.0320    1.0955 ^ _121124_/Y (MAJx2_ASAP7_75t_SL)
        4    3.1739    0.0371    0.0295    1.1250 ^ _122804_/Y (AO21x1_ASAP7_75t_SL)
        1    1.0681    0.0121    0.0237    1.1486 ^ _161486_/Y (OR2x2_ASAP7_75t_SL)
        1    0.5397    0.0135    0.0250    1.1736 ^ _161487_/Y (MAJx2_ASAP7_75t_L)
        1    1.6606    0.0200    0.0266    1.2002 ^ _161491_/Y (OA211x2_ASAP7_75t_SL)
        1    0.6692    0.0275    0.0200    1.2202 ^ _161492_/Y (XNOR2x1_ASAP7_75t_SL)
                       0.0275    0.0001    1.2202 ^ u_transform.u_dc.partial_high[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.2202   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
                                 0.0000    0.9430   clock source latency
        2    7.6849    0.0332    0.0124    0.9554 ^ clk (in)
        1    2.4633    0.0132    0.0238    0.9792 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.7432    0.0120    0.0203    0.9995 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.6215    0.0127    0.0205    1.0199 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.1153    0.0107    0.0202    1.0401 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    9.7914    0.0181    0.0218    1.0619 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        1    7.6657    0.0161    0.0251    1.0870 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    7.7001    0.0162    0.0279    1.1149 ^ clkbuf_1_0_1_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2   10.1640    0.0187    0.0241    1.1390 ^ clkbuf_2_1_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4    7.7761    0.0163    0.0269    1.1659 ^ clkbuf_3_3_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    4.8012    0.0136    0.0226    1.1885 ^ clkbuf_5_15_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       17   33.8521    0.0407    0.0308    1.2193 ^ clkbuf_6_31__f_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       16    7.4301    0.0173    0.0312    1.2504 ^ clkbuf_leaf_281_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0177    0.0012    1.2516 ^ u_transform.u_dc.partial_high[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.2236   clock uncertainty
                                 0.0288    1.2525   clock reconvergence pessimism
                                -0.0270    1.2255   library setup time
                                           1.2255   data required time
   -------------------------------------------------------------------------------------
                                           1.2255   data required time
                                          -1.2202   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0053   slack (MET)

Worst hold path, ``func`` at FF
===============================

A register of the input stage to the scan input of a coefficient register
behind the input stage's clock gate, with one hold buffer. The capture
clock reaches the register through the gate and two buffer levels
(236.7 ps), the launch clock through the register tree (203.7 ps); the
hold buffer makes up the 33 ps between them. The sign-off times the scan
input's hold in ``func`` as well, with ``scan_en`` held at 0 by case
analysis.

.. code-block:: text

   Startpoint: u_ingress.ideal[3][7]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_ingress.outer_coef[51]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    8.2076    0.0176    0.0068    0.0068 ^ clk (in)
        1    2.7247    0.0085    0.0143    0.0211 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.0046    0.0081    0.0134    0.0345 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.8828    0.0084    0.0136    0.0481 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.3767    0.0074    0.0138    0.0619 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2   10.3141    0.0110    0.0138    0.0757 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        1    7.9271    0.0096    0.0167    0.0924 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    8.2229    0.0103    0.0194    0.1117 ^ clkbuf_1_0_1_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2   10.3285    0.0110    0.0174    0.1291 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4    9.3877    0.0109    0.0185    0.1476 ^ clkbuf_3_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.7223    0.0095    0.0161    0.1637 ^ clkbuf_5_1_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       15   28.7578    0.0209    0.0194    0.1831 ^ clkbuf_6_3__f_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       14    9.6289    0.0113    0.0192    0.2023 ^ clkbuf_leaf_57_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0121    0.0014    0.2037 ^ u_ingress.ideal[3][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.7921    0.0216    0.0338    0.2376 v u_ingress.ideal[3][7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    1.0698    0.0062    0.0142    0.2518 v hold34237/Y (BUFx2_ASAP7_75t_L)
                       0.0062    0.0002    0.2520 v u_ingress.outer_coef[51]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2520   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    8.7436    0.0185    0.0107    0.0107 ^ clk (in)
        2    7.8752    0.0105    0.0173    0.0281 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    7.6636    0.0099    0.0202    0.0483 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.7807    0.0081    0.0164    0.0647 ^ delaybuf_13_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.7247    0.0079    0.0144    0.0791 ^ delaybuf_14_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.7738    0.0080    0.0144    0.0935 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_SL)
        2    6.1697    0.0092    0.0153    0.1088 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2   18.6276    0.0072    0.0107    0.1194 ^ max_length29433/Y (BUFx12f_ASAP7_75t_SL)
        1   17.4235    0.0095    0.0326    0.1520 ^ wire29432/Y (BUFx12f_ASAP7_75t_SL)
        1    1.6392    0.0118    0.0320    0.1841 ^ u_ingress.u_outer_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
        8   16.5932    0.0143    0.0172    0.2013 ^ clkbuf_0_u_ingress.outer_clk/Y (BUFx12_ASAP7_75t_SL)
        2    3.7648    0.0087    0.0182    0.2195 ^ clkbuf_3_3_0_u_ingress.outer_clk/Y (BUFx12_ASAP7_75t_SL)
       10    8.4789    0.0103    0.0155    0.2350 ^ clkbuf_4_6__f_u_ingress.outer_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0113    0.0017    0.2367 ^ u_ingress.outer_coef[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2447   clock uncertainty
                                 0.0000    0.2447   clock reconvergence pessimism
                                 0.0051    0.2498   library hold time
                                           0.2498   data required time
   -------------------------------------------------------------------------------------
                                           0.2498   data required time
                                          -0.2520   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0022   slack (MET)

Worst slew, ``func`` at SS
==========================

The report lists the pin with the least slew slack; no pin is over the
limit (R11: two pins at 338.5 and 335.1 ps on ``net25622``).

.. code-block:: text

   max slew

   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   _196768_/A                              0.320000    0.288479    0.031521 (MET)

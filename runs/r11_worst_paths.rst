.. ==========================================================================
.. r11_worst_paths.rst : worst setup and hold paths and the slew misses of R11
.. ==========================================================================

=========================================
R11 Worst setup and hold paths
=========================================

Excerpts of the sign-off's timing reports on R11 after the timing ECO
(``make signoff`` in the clean checkout, ``build/signoff/full/timing``),
with the parasitics that the sign-off extracts. Times in ns, capacitance
in fF.

Worst setup path, ``func`` at SS
================================

A product of the fit array's second column: the coefficient register
fans out through a placement buffer (19 loads) into the partial-product
and carry logic of one multiplier half (24 cells, a chain of majority
cells), at +5.8 ps, above the ECO's setup margin of 5 ps.

.. code-block:: text

   Startpoint: u_fit_array.g_column[1].u_column.coefficients[56]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fit_array.g_column[1].u_column.g_product[5].u_mul.partial_high[20]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    8.2904    0.0353    0.0146    0.0146 ^ clk (in)
        1    2.7469    0.0136    0.0269    0.0415 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.0028    0.0122    0.0228    0.0643 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.8903    0.0129    0.0229    0.0872 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.3974    0.0109    0.0227    0.1099 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2   10.4368    0.0188    0.0244    0.1343 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        1    6.1790    0.0146    0.0276    0.1619 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.8984    0.0155    0.0282    0.1901 ^ clkbuf_1_1_1_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2   11.9515    0.0205    0.0289    0.2189 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4   10.4797    0.0200    0.0317    0.2507 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    7.3277    0.0165    0.0313    0.2820 ^ clkbuf_5_16_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       11   29.5685    0.0370    0.0353    0.3173 ^ clkbuf_6_33__f_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       13    9.2606    0.0190    0.0416    0.3589 ^ clkbuf_leaf_766_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0191    0.0005    0.3594 ^ u_fit_array.g_column[1].u_column.coefficients[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    4.4324    0.0590    0.0839    0.4433 v u_fit_array.g_column[1].u_column.coefficients[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       19   15.2817    0.0319    0.0419    0.4852 v place28337/Y (BUFx6f_ASAP7_75t_L)
        2    2.0252    0.0338    0.0303    0.5155 ^ _124106_/Y (NAND2x1_ASAP7_75t_L)
        1    0.5211    0.0433    0.0232    0.5387 v _124109_/Y (AOI211x1_ASAP7_75t_L)
        3    3.9610    0.0325    0.0552    0.5939 v _124114_/Y (OA211x2_ASAP7_75t_L)
        5    4.6369    0.0257    0.0346    0.6285 v _124129_/Y (OR2x2_ASAP7_75t_SL)
        3    2.2887    0.0218    0.0469    0.6754 ^ _124134_/Y (XOR2x2_ASAP7_75t_L)
        1    0.5995    0.0107    0.0229    0.6983 ^ _146313_/Y (AND2x2_ASAP7_75t_L)
        1    0.6130    0.0127    0.0225    0.7208 ^ _146314_/Y (OA21x2_ASAP7_75t_L)
        1    0.5700    0.0124    0.0183    0.7391 ^ _146315_/Y (OR3x1_ASAP7_75t_L)
        3    2.9106    0.0413    0.0411    0.7802 ^ _146323_/Y (AND3x1_ASAP7_75t_L)
        3    3.2393    0.0377    0.0279    0.8082 v _146346_/Y (AOI21x1_ASAP7_75t_L)
        1    0.6419    0.0127    0.0304    0.8385 v _146360_/Y (AO21x1_ASAP7_75t_L)
        1    1.4689    0.0204    0.0369    0.8754 v _146364_/Y (OA211x2_ASAP7_75t_SL)
        2    2.6638    0.0212    0.0417    0.9172 v _146368_/Y (MAJx2_ASAP7_75t_L)
        2    1.7903    0.0174    0.0366    0.9537 v _146376_/Y (MAJx2_ASAP7_75t_L)
        5    4.0334    0.0226    0.0305    0.9843 v _146377_/Y (OR2x2_ASAP7_75t_SL)
        2    1.4713    0.0157    0.0330    1.0172 v _146390_/Y (OA22x2_ASAP7_75t_L)
        2    2.1679    0.0238    0.0328    1.0500 v _146391_/Y (AO22x1_ASAP7_75t_SL)
        2    2.1276    0.0186    0.0412    1.0913 v _146401_/Y (MAJx2_ASAP7_75t_L)
        2    1.8335    0.0319    0.0219    1.1132 ^ _146415_/Y (OAI21x1_ASAP7_75t_L)
        2    2.0048    0.0256    0.0246    1.1378 ^ _146431_/Y (AO21x1_ASAP7_75t_SL)
        2    2.2750    0.0211    0.0333    1.1711 ^ _146432_/Y (MAJx2_ASAP7_75t_L)
        1    1.0241    0.0197    0.0230    1.1941 ^ _146433_/Y (MAJx2_ASAP7_75t_SL)
        1    0.6453    0.0154    0.0121    1.2062 v _146434_/Y (NOR2x1_ASAP7_75t_L)
        1    1.1363    0.0125    0.0243    1.2305 v _146449_/Y (OA21x2_ASAP7_75t_SL)
                       0.0125    0.0002    1.2308 v u_fit_array.g_column[1].u_column.g_product[5].u_mul.partial_high[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.2308   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
                                 0.0000    0.9430   clock source latency
        2    7.7230    0.0333    0.0124    0.9554 ^ clk (in)
        1    2.4633    0.0132    0.0238    0.9792 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.7192    0.0120    0.0203    0.9995 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.6066    0.0126    0.0204    1.0200 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.1138    0.0107    0.0202    1.0401 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2    9.8695    0.0182    0.0218    1.0619 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        1    5.8954    0.0144    0.0245    1.0864 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.3311    0.0149    0.0250    1.1114 ^ clkbuf_1_1_1_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2   11.3842    0.0199    0.0255    1.1369 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4    9.3451    0.0186    0.0280    1.1649 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.7374    0.0156    0.0274    1.1924 ^ clkbuf_5_18_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       17   24.1302    0.0315    0.0310    1.2234 ^ clkbuf_6_37__f_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       14    8.0184    0.0173    0.0295    1.2529 ^ clkbuf_leaf_777_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0176    0.0012    1.2540 ^ u_fit_array.g_column[1].u_column.g_product[5].u_mul.partial_high[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.2260   clock uncertainty
                                 0.0287    1.2548   clock reconvergence pessimism
                                -0.0182    1.2365   library setup time
                                           1.2365   data required time
   -------------------------------------------------------------------------------------
                                           1.2365   data required time
                                          -1.2308   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0058   slack (MET)

Worst hold path, ``func`` at FF
===============================

The register file's read-back register to the scan input of a table
entry, with one hold buffer. The capture clock reaches the entry through
the table entry's clock gate and its own two buffer levels (237.7 ps), the
launch clock through the register tree (202.4 ps); the 35 ps between them
is what the hold buffers make up. The sign-off times the scan input's hold
in ``func`` as well, with ``scan_en`` held at 0 by case analysis.

.. code-block:: text

   Startpoint: u_regs.response_rdata[19]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_regs.g_table_bin[42].g_table_entry[2].entry[13]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    8.2458    0.0177    0.0068    0.0068 ^ clk (in)
        1    2.7247    0.0085    0.0143    0.0211 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.9806    0.0081    0.0134    0.0345 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_SL)
        1    3.8680    0.0084    0.0136    0.0481 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.3751    0.0074    0.0138    0.0619 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
        2   10.3923    0.0111    0.0138    0.0757 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        1    6.1568    0.0092    0.0163    0.0920 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.8538    0.0095    0.0172    0.1092 ^ clkbuf_1_1_1_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2   11.9070    0.0118    0.0169    0.1261 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4    9.6883    0.0111    0.0191    0.1452 ^ clkbuf_3_5_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    6.0355    0.0095    0.0176    0.1627 ^ clkbuf_5_20_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       12   26.8873    0.0195    0.0185    0.1812 ^ clkbuf_6_41__f_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       11   10.6362    0.0117    0.0192    0.2005 ^ clkbuf_leaf_702_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0130    0.0019    0.2024 ^ u_regs.response_rdata[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.6569    0.0265    0.0359    0.2383 v u_regs.response_rdata[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8809    0.0060    0.0150    0.2533 v hold34891/Y (BUFx2_ASAP7_75t_L)
                       0.0060    0.0001    0.2534 v u_regs.g_table_bin[42].g_table_entry[2].entry[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2534   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    8.7818    0.0186    0.0108    0.0108 ^ clk (in)
        2    7.9862    0.0105    0.0174    0.0282 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.0869    0.0078    0.0161    0.0442 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.1632    0.0077    0.0139    0.0581 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.2253    0.0077    0.0139    0.0720 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.1397    0.0077    0.0140    0.0860 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.1041    0.0077    0.0139    0.0999 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_SL)
        2    8.4415    0.0098    0.0148    0.1147 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
       12   35.3792    0.0113    0.0211    0.1358 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4   10.5679    0.0161    0.0574    0.1932 ^ clkbuf_leaf_33_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.5885    0.0110    0.0128    0.2060 ^ u_regs.g_table_bin[42].g_table_entry[2].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
        2    4.3424    0.0086    0.0149    0.2209 ^ clkbuf_0_u_regs.g_table_bin[42].g_table_entry[2].entry_clk/Y (BUFx12_ASAP7_75t_SL)
        8    7.3166    0.0096    0.0154    0.2363 ^ clkbuf_1_0__f_u_regs.g_table_bin[42].g_table_entry[2].entry_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0104    0.0014    0.2377 ^ u_regs.g_table_bin[42].g_table_entry[2].entry[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2457   clock uncertainty
                                 0.0000    0.2457   clock reconvergence pessimism
                                 0.0050    0.2507   library hold time
                                           0.2507   data required time
   -------------------------------------------------------------------------------------
                                           0.2507   data required time
                                          -0.2534   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0027   slack (MET)

Slew misses, ``func`` at SS
===========================

.. code-block:: text

   max slew

   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   _190892_/A2                             0.320000    0.338495   -0.018495 (VIOLATED)
   place25622/A                            0.320000    0.335096   -0.015096 (VIOLATED)

Both pins are loads of ``net25622``, driven by ``place25623``
(BUFx5_ASAP7_75t_L) over 192 um along the bottom row
(``runs/r11_release_build.rst``).

Worst paths of the 900 MHz top
==============================

Excerpts copied from sign-off's timing reports of the top at 900 MHz. Times
are in ns, capacitance in fF.

r18: setup, func, SS: -35.0 ps
------------------------------

From r18 (``make signoff GRADE=900`` of ``6041a94`` from a clean clone;
``runs/grade900_runs.rst``), ``build/grade900/signoff/bpu/timing/func/SS/setup.rpt``,
the clk path of least slack. The request's valid bit, through the request
enable's buffer tree, the ECO's ``wire10741`` to 107 loads and two gates,
into a lookup weight index register of the history. The input's budget
counts from a port register of the port gate's tree (473.1 ps); the capture
clock arrives at 414.1 ps. 72 endpoints miss, all of this class.

::

   Startpoint: req_valid (input port clocked by clk)
   Endpoint: u_history.lookup_weight_index[194]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.5346    0.0245    0.0099    0.0099 ^ clk (in)
        1    6.9852    0.0142    0.0227    0.0326 ^ clk_root_clkbuf6082/Y (BUFx12f_ASAP7_75t_L)
        1    9.7502    0.0175    0.0246    0.0572 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    4.9477    0.0116    0.0263    0.0836 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        6   23.3600    0.0280    0.0271    0.1107 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1   12.4251    0.0212    0.0377    0.1484 ^ clkbuf_port_gate_511/Y (BUFx12f_ASAP7_75t_L)
        1    8.9749    0.0173    0.0340    0.1824 ^ clkbuf_port_gate_512/Y (BUFx12f_ASAP7_75t_L)
        1    2.0998    0.0123    0.0322    0.2146 ^ clkbuf_port_delay6480/Y (BUFx8_ASAP7_75t_L)
        1    2.4596    0.0154    0.0221    0.2367 ^ u_port_clock_gate.u_cell/GCLK (ICGx3_ASAP7_75t_L)
        4   23.9819    0.0287    0.0280    0.2647 ^ clkbuf_port_635/Y (BUFx16f_ASAP7_75t_L)
        4   15.1677    0.0232    0.0330    0.2978 ^ clkbuf_port_599/Y (BUFx12f_ASAP7_75t_L)
        2    5.7274    0.0124    0.0251    0.3228 ^ clkbuf_port_584/Y (BUFx12f_ASAP7_75t_L)
        2    1.5787    0.0076    0.0181    0.3409 ^ clkbuf_port_580/Y (BUFx12f_ASAP7_75t_L)
        1    0.7166    0.0115    0.0248    0.3657 ^ clkbuf_port_skew6119/Y (BUFx4_ASAP7_75t_L)
        1    0.8757    0.0119    0.0261    0.3918 ^ clkbuf_port_skew6120/Y (BUFx4_ASAP7_75t_L)
        1    0.6823    0.0114    0.0260    0.4179 ^ clkbuf_port_skew6121/Y (BUFx4_ASAP7_75t_L)
        1    0.9318    0.0121    0.0262    0.4441 ^ clkbuf_port_skew6122/Y (BUFx4_ASAP7_75t_L)
       10    6.1535    0.0179    0.0287    0.4728 ^ clkbuf_port_leaf_579/Y (BUFx8_ASAP7_75t_L)
                       0.0179    0.0003    0.4731 ^ u_update_port.port_history[145]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.9181 v input external delay
        1    1.5682    0.0156    0.0055    0.9236 v req_valid (in)
        2    3.1744    0.0202    0.0294    0.9530 v input43/Y (BUFx2_ASAP7_75t_L)
        2    1.2865    0.0242    0.0213    0.9744 ^ _36834_/Y (INVx1_ASAP7_75t_R)
        2    7.1272    0.0461    0.0305    1.0048 ^ _36835_/Y (OR4x2_ASAP7_75t_SL)
        7    7.6381    0.0283    0.0202    1.0250 v _36842_/Y (INVx4_ASAP7_75t_SL)
        2   26.5386    0.0437    0.0328    1.0578 v place5061/Y (BUFx6f_ASAP7_75t_L)
        2    1.9152    0.0174    0.0841    1.1419 v place5060/Y (BUFx12f_ASAP7_75t_SL)
       16   39.5882    0.0482    0.0354    1.1772 v place5059/Y (BUFx10_ASAP7_75t_L)
        2    3.4694    0.0248    0.0911    1.2684 v place5058/Y (BUFx24_ASAP7_75t_SL)
      107   92.8250    0.0266    0.0336    1.3020 v wire10741/Y (BUFx24_ASAP7_75t_SL)
        1    1.0713    0.0719    0.1498    1.4518 ^ _37312_/Y (NAND2x1_ASAP7_75t_R)
        1    0.5590    0.0218    0.0455    1.4973 ^ _37313_/Y (OA21x2_ASAP7_75t_R)
                       0.0218    0.0000    1.4973 ^ u_history.lookup_weight_index[194]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.4973   data arrival time
   
                                 1.1110    1.1110   clock clk (rise edge)
                                 0.0000    1.1110   clock source latency
        1    2.0024    0.0208    0.0071    1.1181 ^ clk (in)
        1    6.4530    0.0134    0.0197    1.1378 ^ clk_root_clkbuf6082/Y (BUFx12f_ASAP7_75t_L)
        1    9.2180    0.0167    0.0215    1.1593 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    4.3366    0.0108    0.0230    1.1823 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        6   21.1660    0.0271    0.0236    1.2059 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    0.7088    0.0113    0.0365    1.2424 ^ clkbuf_regs_delay6481/Y (BUFx8_ASAP7_75t_L)
        1    0.6387    0.0102    0.0216    1.2640 ^ clkbuf_regs_delay6482/Y (BUFx8_ASAP7_75t_L)
        1    0.7083    0.0103    0.0213    1.2853 ^ clkbuf_regs_delay6483/Y (BUFx8_ASAP7_75t_L)
        1    1.1219    0.0109    0.0217    1.3070 ^ clkbuf_regs_delay6484/Y (BUFx8_ASAP7_75t_L)
        1    1.7799    0.0118    0.0225    1.3294 ^ clkbuf_regs_delay6485/Y (BUFx8_ASAP7_75t_L)
        1    3.8976    0.0100    0.0165    1.3459 ^ clkbuf_regs_228/Y (BUFx12f_ASAP7_75t_L)
        4   20.8617    0.0268    0.0235    1.3694 ^ clkbuf_regs_222/Y (BUFx16f_ASAP7_75t_L)
        1   11.0362    0.0195    0.0291    1.3985 ^ clkbuf_regs_225/Y (BUFx12f_ASAP7_75t_L)
        4   20.2864    0.0295    0.0317    1.4302 ^ clkbuf_regs_108/Y (BUFx12f_ASAP7_75t_L)
        4   11.1005    0.0186    0.0272    1.4574 ^ clkbuf_regs_94/Y (BUFx12f_ASAP7_75t_L)
        2    1.8825    0.0082    0.0185    1.4759 ^ clkbuf_regs_90/Y (BUFx12f_ASAP7_75t_L)
        1    0.6406    0.0113    0.0225    1.4985 ^ clkbuf_regs_skew6351/Y (BUFx4_ASAP7_75t_L)
       11    6.9019    0.0192    0.0262    1.5247 ^ clkbuf_regs_leaf_89/Y (BUFx8_ASAP7_75t_L)
                       0.0192    0.0004    1.5251 ^ u_history.lookup_weight_index[194]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4871   clock uncertainty
                                 0.0000    1.4871   clock reconvergence pessimism
                                -0.0248    1.4623   library setup time
                                           1.4623   data required time
   -------------------------------------------------------------------------------------
                                           1.4623   data required time
                                          -1.4973   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0350   slack (VIOLATED)

r14
---

Excerpts copied from sign-off's timing reports of the top in r14 at 900 MHz
(``make signoff GRADE=900`` of ``cd2a8c4``, its second ECO round run again
with the repair of ``cb5a215``; ``runs/grade900_runs.rst``):
``build/grade900/signoff/bpu/timing/func/SS/setup.rpt``, the clk path of
least slack, and ``timing/shift/FF/hold.rpt``, the one failing hold path.
Times are in ns, capacitance in fF.

Setup, func, SS: +6.7 ps
~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the rewind's shift select through the rewound history, the fold
unit and the update hash into a weight index register of the update
dispatch. The launch clock comes from the free-running register tree, the
capture clock through the update gate.

::

   Startpoint: u_history.shift_select[3]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.part_update_weight_index[250]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.5085    0.0243    0.0098    0.0098 ^ clk (in)
        1    5.9635    0.0130    0.0220    0.0318 ^ clk_root_clkbuf6031/Y (BUFx12f_ASAP7_75t_L)
        1   11.7045    0.0188    0.0244    0.0562 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    4.7871    0.0120    0.0330    0.0891 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        5   22.6460    0.0278    0.0267    0.1158 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    0.9790    0.0120    0.0454    0.1612 ^ clkbuf_regs_delay6505/Y (BUFx8_ASAP7_75t_L)
        1    1.0660    0.0108    0.0245    0.1857 ^ clkbuf_regs_delay6506/Y (BUFx8_ASAP7_75t_L)
        1    2.3569    0.0125    0.0253    0.2109 ^ clkbuf_regs_delay6507/Y (BUFx8_ASAP7_75t_L)
        1    5.8218    0.0125    0.0193    0.2302 ^ clkbuf_regs_228/Y (BUFx12f_ASAP7_75t_L)
        4   33.1709    0.0283    0.0288    0.2590 ^ clkbuf_regs_222/Y (BUFx16f_ASAP7_75t_L)
        1    8.2087    0.0166    0.0286    0.2876 ^ clkbuf_regs_225/Y (BUFx12f_ASAP7_75t_L)
        1    4.8712    0.0115    0.0259    0.3134 ^ clkbuf_regs_226/Y (BUFx12f_ASAP7_75t_L)
        1    8.3324    0.0156    0.0214    0.3348 ^ clkbuf_regs_227/Y (BUFx12f_ASAP7_75t_L)
        4   23.9598    0.0329    0.0345    0.3693 ^ clkbuf_regs_220/Y (BUFx12f_ASAP7_75t_L)
        1    8.1147    0.0171    0.0386    0.4079 ^ clkbuf_regs_221/Y (BUFx12f_ASAP7_75t_L)
        4   14.6305    0.0227    0.0292    0.4372 ^ clkbuf_regs_179/Y (BUFx12f_ASAP7_75t_L)
        2    3.0635    0.0097    0.0262    0.4634 ^ clkbuf_regs_172/Y (BUFx12f_ASAP7_75t_L)
       16   10.1862    0.0244    0.0315    0.4949 ^ clkbuf_regs_leaf_171/Y (BUFx8_ASAP7_75t_L)
                       0.0245    0.0006    0.4955 ^ u_history.shift_select[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.8591    0.0365    0.0703    0.5658 ^ u_history.shift_select[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        4   13.6662    0.0315    0.0254    0.5912 ^ rebuffer10398/Y (BUFx6f_ASAP7_75t_SL)
        1    1.2899    0.0130    0.0320    0.6232 ^ rebuffer10397/Y (BUFx2_ASAP7_75t_SL)
       21   21.7552    0.0454    0.0247    0.6479 ^ place5600/Y (BUFx6f_ASAP7_75t_SL)
        1    0.6527    0.0190    0.0473    0.6952 ^ _30073_/Y (OA22x2_ASAP7_75t_SL)
        2    2.4308    0.0242    0.0371    0.7322 ^ _30080_/Y (AND4x2_ASAP7_75t_SL)
        3    9.8397    0.1243    0.0348    0.7670 v _30082_/Y (AOI21x1_ASAP7_75t_SL)
        2    3.7473    0.0617    0.0476    0.8146 v _30091_/Y (XOR2x1_ASAP7_75t_SL)
        2    4.4810    0.0333    0.0535    0.8681 ^ _30092_/Y (XOR2x2_ASAP7_75t_SL)
        4   12.6308    0.0576    0.0599    0.9280 v _30125_/Y (XNOR2x2_ASAP7_75t_SL)
        2    1.6381    0.0190    0.0486    0.9766 ^ _30141_/Y (XOR2x2_ASAP7_75t_SL)
        2   28.7844    0.1285    0.0648    1.0414 v _30242_/Y (XNOR2x2_ASAP7_75t_SL)
        4    9.0648    0.1379    0.1279    1.1693 ^ _33665_/Y (XNOR2x1_ASAP7_75t_SL)
        6   20.2428    0.0969    0.0755    1.2448 v _33745_/Y (XNOR2x2_ASAP7_75t_SL)
        4    9.3947    0.0608    0.0777    1.3225 ^ _35638_/Y (XNOR2x2_ASAP7_75t_SL)
        4    9.7802    0.0489    0.0563    1.3789 v _35905_/Y (XNOR2x2_ASAP7_75t_SL)
        3    7.8852    0.0915    0.0510    1.4299 ^ _35923_/Y (XNOR2x1_ASAP7_75t_SL)
        1    1.2154    0.0173    0.0390    1.4689 ^ _35924_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0173    0.0002    1.4690 ^ u_dispatch.part_update_weight_index[250]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4690   data arrival time
   
                                 1.1110    1.1110   clock clk (rise edge)
                                 0.0000    1.1110   clock source latency
        1    1.9763    0.0206    0.0070    1.1180 ^ clk (in)
        1    5.4313    0.0122    0.0190    1.1370 ^ clk_root_clkbuf6031/Y (BUFx12f_ASAP7_75t_L)
        1   11.1723    0.0186    0.0213    1.1583 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    4.1760    0.0112    0.0289    1.1872 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        5   20.9842    0.0271    0.0233    1.2105 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    0.9793    0.0114    0.0334    1.2440 ^ clkbuf_update_delay6514/Y (BUFx8_ASAP7_75t_L)
        1    1.1773    0.0110    0.0221    1.2661 ^ clkbuf_update_delay6515/Y (BUFx8_ASAP7_75t_L)
        1    0.9759    0.0107    0.0219    1.2879 ^ clkbuf_update_delay6516/Y (BUFx8_ASAP7_75t_L)
        1    0.7021    0.0103    0.0215    1.3095 ^ clkbuf_update_delay6517/Y (BUFx8_ASAP7_75t_L)
        1    1.0026    0.0107    0.0216    1.3310 ^ clkbuf_update_delay6518/Y (BUFx8_ASAP7_75t_L)
        1    1.2642    0.0111    0.0220    1.3530 ^ clkbuf_update_delay6519/Y (BUFx8_ASAP7_75t_L)
        1    1.7107    0.0117    0.0225    1.3755 ^ clkbuf_update_delay6520/Y (BUFx8_ASAP7_75t_L)
        1    1.9456    0.0134    0.0190    1.3945 ^ u_update_clock_gate.u_cell/GCLK (ICGx3_ASAP7_75t_L)
        4   17.6795    0.0268    0.0215    1.4160 ^ clkbuf_update_289/Y (BUFx12f_ASAP7_75t_L)
        1    9.6322    0.0184    0.0284    1.4443 ^ clkbuf_update_290/Y (BUFx12f_ASAP7_75t_L)
        4   18.5209    0.0273    0.0297    1.4740 ^ clkbuf_update_242/Y (BUFx12f_ASAP7_75t_L)
        2    1.7247    0.0085    0.0210    1.4950 ^ clkbuf_update_241/Y (BUFx12f_ASAP7_75t_L)
       15    7.2415    0.0196    0.0259    1.5209 ^ clkbuf_update_leaf_239/Y (BUFx8_ASAP7_75t_L)
                       0.0196    0.0003    1.5212 ^ u_dispatch.part_update_weight_index[250]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4832   clock uncertainty
                                 0.0163    1.4995   clock reconvergence pessimism
                                -0.0237    1.4757   library setup time
                                           1.4757   data required time
   -------------------------------------------------------------------------------------
                                           1.4757   data required time
                                          -1.4690   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0067   slack (MET)

Hold, shift, FF: -26.9 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The last flop of the ``sensor_clk`` chain to ``scan_out[19]``, whose shift
budget counted from ``clk``'s reference register while the functional
constraints, which the flow's hold repair reads, counted it from
``sensor_clk``. The shift constraints now count chain 19's ports from
``sensor_clk`` too.

::

   Startpoint: u_reset.u_sensor_reset_sync.u_sync.q$_DFF_P_
               (rising edge-triggered flip-flop clocked by sensor_clk)
   Endpoint: scan_out[19] (output port clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sensor_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4233    0.0106    0.0039    0.0039 ^ sensor_clk (in)
        1    3.5891    0.0053    0.0101    0.0139 ^ sensor_clk_root_clkbuf6037/Y (BUFx12f_ASAP7_75t_L)
        1    9.0723    0.0082    0.0112    0.0251 ^ wire6033/Y (BUFx6f_ASAP7_75t_SL)
        2    7.8727    0.0108    0.0207    0.0458 ^ wire6032/Y (BUFx6f_ASAP7_75t_SL)
        1    0.8905    0.0061    0.0211    0.0669 ^ clkbuf_regs_0_/Y (BUFx8_ASAP7_75t_L)
        4    6.9620    0.0105    0.0147    0.0815 ^ clkbuf_0_sensor_clk_regs/Y (BUFx8_ASAP7_75t_L)
        9    7.8762    0.0112    0.0175    0.0990 ^ clkbuf_2_2__f_sensor_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0121    0.0015    0.1006 ^ u_reset.u_sensor_reset_sync.u_sync.q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    5.9339    0.0400    0.0426    0.1432 ^ u_reset.u_sensor_reset_sync.u_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    8.8017    0.0128    0.0170    0.1601 ^ wire6016/Y (BUFx6f_ASAP7_75t_L)
        1   12.3621    0.0104    0.0194    0.1795 ^ wire6015/Y (BUFx6f_ASAP7_75t_L)
        1    7.3976    0.0109    0.0300    0.2096 ^ wire6014/Y (BUFx6f_ASAP7_75t_L)
        1    5.8496    0.0086    0.0195    0.2290 ^ wire6013/Y (BUFx6f_ASAP7_75t_L)
        1    5.2188    0.0124    0.0225    0.2516 ^ scan_out_19_buffer/Y (BUFx4_ASAP7_75t_L)
                       0.0125    0.0006    0.2522 ^ scan_out[19] (out)
                                           0.2522   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4920    0.0107    0.0039    0.0039 ^ clk (in)
        1    5.9470    0.0065    0.0103    0.0142 ^ clk_root_clkbuf6031/Y (BUFx12f_ASAP7_75t_L)
        1   11.6880    0.0074    0.0135    0.0277 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    4.6223    0.0065    0.0204    0.0481 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        5   22.4880    0.0139    0.0139    0.0620 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    0.9373    0.0069    0.0283    0.0904 ^ clkbuf_regs_delay6505/Y (BUFx8_ASAP7_75t_L)
        1    1.0244    0.0058    0.0130    0.1034 ^ clkbuf_regs_delay6506/Y (BUFx8_ASAP7_75t_L)
        1    2.3404    0.0067    0.0133    0.1167 ^ clkbuf_regs_delay6507/Y (BUFx8_ASAP7_75t_L)
        1    5.6571    0.0067    0.0098    0.1264 ^ clkbuf_regs_228/Y (BUFx12f_ASAP7_75t_L)
        4   33.1049    0.0106    0.0154    0.1418 ^ clkbuf_regs_222/Y (BUFx16f_ASAP7_75t_L)
        4   28.6918    0.0201    0.0143    0.1561 ^ clkbuf_regs_163/Y (BUFx12f_ASAP7_75t_L)
        1    7.9216    0.0087    0.0168    0.1729 ^ clkbuf_regs_166/Y (BUFx12f_ASAP7_75t_L)
        4   20.9453    0.0164    0.0161    0.1890 ^ clkbuf_regs_162/Y (BUFx12f_ASAP7_75t_L)
        3   12.8863    0.0114    0.0168    0.2058 ^ clkbuf_regs_161/Y (BUFx12f_ASAP7_75t_L)
        1    0.5743    0.0060    0.0160    0.2217 ^ clkbuf_regs_skew6299/Y (BUFx4_ASAP7_75t_L)
        1    0.5551    0.0059    0.0133    0.2351 ^ clkbuf_regs_skew6300/Y (BUFx4_ASAP7_75t_L)
        1    0.7984    0.0062    0.0135    0.2486 ^ clkbuf_regs_skew6301/Y (BUFx4_ASAP7_75t_L)
       15   16.6565    0.0189    0.0167    0.2652 ^ clkbuf_regs_leaf_158/Y (BUFx8_ASAP7_75t_L)
                       0.0222    0.0039    0.2691 ^ u_history.history[81]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2791   clock uncertainty
                                 0.0000    0.2791   clock reconvergence pessimism
                                 0.0000    0.2791   output external delay
                                           0.2791   data required time
   -------------------------------------------------------------------------------------
                                           0.2791   data required time
                                          -0.2522   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0269   slack (VIOLATED)

Worst paths of the signed-off top
=================================

Excerpts copied from sign-off's timing reports of the release 1.1 run
(``make signoff`` of ``0e216ba``, ``runs/release_1_1.rst``):
``build/signoff/bpu/timing/func/SS/setup.rpt`` and
``build/signoff/bpu/timing/func/FF/hold.rpt``, the path of least slack in
each. Times are in ns, capacitance in fF.

Setup, func, SS: +10.4 ps
-------------------------

A register of the history's rewind logic to a weight index register of the
update dispatch, through a chain of XOR and XNOR gates. The capture clock
comes through the update clock gate; the launch clock through six delay
buffers near the root of the register tree, which balance it against the
gated trees.

::

   Startpoint: u_history.rewind_pending$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.part_update_weight_index[218]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4648    0.0240    0.0096    0.0096 ^ clk (in)
        1    6.9985    0.0145    0.0222    0.0318 ^ clk_root_clkbuf6805/Y (BUFx12f_ASAP7_75t_L)
        1    8.5980    0.0160    0.0253    0.0571 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    5.1484    0.0120    0.0285    0.0856 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        5   21.5849    0.0266    0.0274    0.1130 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    0.9480    0.0118    0.0438    0.1568 ^ clkbuf_regs_delay7259/Y (BUFx8_ASAP7_75t_L)
        1    0.9836    0.0107    0.0243    0.1811 ^ clkbuf_regs_delay7260/Y (BUFx8_ASAP7_75t_L)
        1    1.0983    0.0109    0.0241    0.2052 ^ clkbuf_regs_delay7261/Y (BUFx8_ASAP7_75t_L)
        1    1.1469    0.0109    0.0242    0.2294 ^ clkbuf_regs_delay7262/Y (BUFx8_ASAP7_75t_L)
        1    0.9613    0.0107    0.0241    0.2535 ^ clkbuf_regs_delay7263/Y (BUFx8_ASAP7_75t_L)
        1    2.4461    0.0126    0.0252    0.2787 ^ clkbuf_regs_delay7264/Y (BUFx8_ASAP7_75t_L)
        4   19.1057    0.0278    0.0246    0.3033 ^ clkbuf_regs_218/Y (BUFx12f_ASAP7_75t_L)
        4   21.7972    0.0326    0.0372    0.3406 ^ clkbuf_regs_162/Y (BUFx12f_ASAP7_75t_L)
        4   15.1436    0.0234    0.0389    0.3795 ^ clkbuf_regs_161/Y (BUFx12f_ASAP7_75t_L)
        2    1.8293    0.0084    0.0220    0.4015 ^ clkbuf_regs_154/Y (BUFx12f_ASAP7_75t_L)
        1    0.6674    0.0114    0.0249    0.4265 ^ clkbuf_regs_skew6828/Y (BUFx4_ASAP7_75t_L)
        1    0.5947    0.0112    0.0256    0.4521 ^ clkbuf_regs_skew6829/Y (BUFx4_ASAP7_75t_L)
        1    0.9981    0.0122    0.0262    0.4783 ^ clkbuf_regs_skew6830/Y (BUFx4_ASAP7_75t_L)
       11    7.0970    0.0196    0.0295    0.5078 ^ clkbuf_regs_leaf_153/Y (BUFx8_ASAP7_75t_L)
                       0.0197    0.0010    0.5088 ^ u_history.rewind_pending$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        1    1.2093    0.0291    0.0633    0.5720 v u_history.rewind_pending$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        3   11.3426    0.0218    0.0350    0.6071 v rebuffer7274/Y (BUFx10_ASAP7_75t_L)
       49   44.5794    0.0541    0.0278    0.6349 ^ _28905_/Y (INVx11_ASAP7_75t_SL)
        3    7.2632    0.0466    0.0466    0.6815 v _28906_/Y (NAND2x2_ASAP7_75t_SL)
        9   14.3995    0.0519    0.0461    0.7276 v place5624/Y (BUFx3_ASAP7_75t_L)
       22   44.6562    0.0377    0.0489    0.7765 v place5621/Y (BUFx10_ASAP7_75t_L)
       52   54.0804    0.0617    0.1245    0.9010 v place5620/Y (BUFx10_ASAP7_75t_SL)
        2    2.7799    0.0827    0.1140    1.0150 ^ _33997_/Y (AOI22x1_ASAP7_75t_R)
        1    0.9044    0.0174    0.0709    1.0859 v _33998_/Y (XNOR2x2_ASAP7_75t_R)
        2    8.0872    0.0424    0.0384    1.1243 v _33999_/Y (XNOR2x2_ASAP7_75t_SL)
        1   12.0625    0.0728    0.0541    1.1784 ^ _34016_/Y (XNOR2x2_ASAP7_75t_SL)
        1    1.0160    0.0181    0.0830    1.2614 v _34017_/Y (XNOR2x2_ASAP7_75t_R)
        1    1.0908    0.0131    0.0293    1.2907 ^ _34018_/Y (XNOR2x2_ASAP7_75t_SL)
        4   22.6737    0.1056    0.0620    1.3527 v _34019_/Y (XNOR2x2_ASAP7_75t_SL)
        3    4.2881    0.0343    0.0897    1.4423 ^ _34904_/Y (XOR2x2_ASAP7_75t_SL)
        1    6.8694    0.0346    0.0355    1.4778 ^ rebuffer11196/Y (BUFx3_ASAP7_75t_L)
        4    6.6549    0.0580    0.0320    1.5098 v _34988_/Y (XNOR2x1_ASAP7_75t_SL)
        3    2.2797    0.0208    0.0466    1.5565 ^ _34998_/Y (XOR2x2_ASAP7_75t_SL)
        1    0.6203    0.0188    0.0559    1.6124 v _34999_/Y (XNOR2x2_ASAP7_75t_R)
                       0.0188    0.0000    1.6124 v u_dispatch.part_update_weight_index[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.6124   data arrival time

                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9326    0.0203    0.0068    1.2568 ^ clk (in)
        1    6.4664    0.0136    0.0192    1.2761 ^ clk_root_clkbuf6805/Y (BUFx12f_ASAP7_75t_L)
        1    8.0658    0.0153    0.0221    1.2981 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    4.5373    0.0112    0.0248    1.3230 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        5   19.9230    0.0251    0.0240    1.3469 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    2.9311    0.0102    0.0300    1.3769 ^ clkbuf_update_gate_224/Y (BUFx12f_ASAP7_75t_L)
        1    0.6767    0.0103    0.0222    1.3991 ^ clkbuf_update_delay7270/Y (BUFx8_ASAP7_75t_L)
        1    0.7157    0.0103    0.0214    1.4204 ^ clkbuf_update_delay7271/Y (BUFx8_ASAP7_75t_L)
        1    0.9188    0.0106    0.0215    1.4420 ^ clkbuf_update_delay7272/Y (BUFx8_ASAP7_75t_L)
        1    1.5438    0.0115    0.0221    1.4641 ^ clkbuf_update_delay7273/Y (BUFx8_ASAP7_75t_L)
        1    2.0287    0.0138    0.0190    1.4831 ^ u_update_clock_gate.u_cell/GCLK (ICGx3_ASAP7_75t_L)
        4   27.9349    0.0381    0.0237    1.5067 ^ clkbuf_update_441/Y (BUFx12f_ASAP7_75t_L)
        4   31.0842    0.0365    0.0445    1.5513 ^ clkbuf_update_330/Y (BUFx16f_ASAP7_75t_L)
        4   17.2289    0.0269    0.0356    1.5869 ^ clkbuf_update_329/Y (BUFx12f_ASAP7_75t_L)
        2    5.0437    0.0118    0.0235    1.6103 ^ clkbuf_update_322/Y (BUFx12f_ASAP7_75t_L)
        1    0.7408    0.0116    0.0242    1.6345 ^ clkbuf_update_skew7163/Y (BUFx4_ASAP7_75t_L)
        9    8.2451    0.0218    0.0270    1.6615 ^ clkbuf_update_leaf_320/Y (BUFx8_ASAP7_75t_L)
                       0.0223    0.0016    1.6631 ^ u_dispatch.part_update_weight_index[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.6251   clock uncertainty
                                 0.0161    1.6412   clock reconvergence pessimism
                                -0.0183    1.6229   library setup time
                                           1.6229   data required time
   -------------------------------------------------------------------------------------
                                           1.6229   data required time
                                          -1.6124   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0104   slack (MET)

Hold, func, FF: +10.5 ps
------------------------

An update input port to its first register. The input delay counts from
the clock of a top register (``u_history.g_weight[19].g_long.fold[5]``) that
the constraints use as the port's reference; one hold buffer
(``hold10763``) stands in the path.

::

   Startpoint: upd_meta[7] (input port clocked by clk)
   Endpoint: u_update_port.port_meta[7]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4483    0.0106    0.0039    0.0039 ^ clk (in)
        1    6.9820    0.0073    0.0103    0.0142 ^ clk_root_clkbuf6805/Y (BUFx12f_ASAP7_75t_L)
        1    8.5815    0.0072    0.0142    0.0284 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    4.9837    0.0066    0.0172    0.0456 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        5   21.4269    0.0127    0.0145    0.0602 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    0.9063    0.0067    0.0270    0.0871 ^ clkbuf_regs_delay7259/Y (BUFx8_ASAP7_75t_L)
        1    0.9419    0.0058    0.0129    0.1001 ^ clkbuf_regs_delay7260/Y (BUFx8_ASAP7_75t_L)
        1    1.0566    0.0059    0.0128    0.1128 ^ clkbuf_regs_delay7261/Y (BUFx8_ASAP7_75t_L)
        1    1.1052    0.0059    0.0128    0.1256 ^ clkbuf_regs_delay7262/Y (BUFx8_ASAP7_75t_L)
        1    0.9197    0.0058    0.0128    0.1384 ^ clkbuf_regs_delay7263/Y (BUFx8_ASAP7_75t_L)
        1    2.4296    0.0068    0.0132    0.1516 ^ clkbuf_regs_delay7264/Y (BUFx8_ASAP7_75t_L)
        4   19.0397    0.0141    0.0117    0.1633 ^ clkbuf_regs_218/Y (BUFx12f_ASAP7_75t_L)
        1    8.3761    0.0072    0.0132    0.1765 ^ clkbuf_regs_221/Y (BUFx12f_ASAP7_75t_L)
        4   27.8020    0.0199    0.0194    0.1959 ^ clkbuf_regs_108/Y (BUFx12f_ASAP7_75t_L)
        4   15.1853    0.0130    0.0227    0.2186 ^ clkbuf_regs_81/Y (BUFx12f_ASAP7_75t_L)
        2    1.4456    0.0045    0.0119    0.2306 ^ clkbuf_regs_74/Y (BUFx12f_ASAP7_75t_L)
        1    0.8144    0.0062    0.0132    0.2438 ^ clkbuf_regs_skew6862/Y (BUFx4_ASAP7_75t_L)
       10    6.3227    0.0095    0.0147    0.2585 ^ clkbuf_regs_leaf_72/Y (BUFx8_ASAP7_75t_L)
                       0.0096    0.0002    0.2587 ^ u_history.g_weight[19].g_long.fold[5]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2587 v input external delay
        1    9.8853    0.0307    0.0149    0.2737 v upd_meta[7] (in)
        1   12.1059    0.0394    0.0261    0.2998 v hold10763/Y (BUFx2_ASAP7_75t_R)
        1    0.7414    0.0069    0.0319    0.3317 v input646/Y (BUFx2_ASAP7_75t_L)
                       0.0069    0.0001    0.3317 v u_update_port.port_meta[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3317   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9202    0.0119    0.0051    0.0051 ^ clk (in)
        1    7.4540    0.0076    0.0117    0.0168 ^ clk_root_clkbuf6805/Y (BUFx12f_ASAP7_75t_L)
        1    9.0534    0.0074    0.0162    0.0330 ^ clkbuf_trunk_1/Y (BUFx12f_ASAP7_75t_L)
        1    5.6045    0.0070    0.0197    0.0527 ^ clkbuf_trunk_2/Y (BUFx12f_ASAP7_75t_L)
        5   22.9546    0.0121    0.0166    0.0693 ^ clkbuf_clk_root/Y (BUFx16f_ASAP7_75t_L)
        1    3.2832    0.0062    0.0246    0.0940 ^ clkbuf_update_gate_224/Y (BUFx12f_ASAP7_75t_L)
        1    1.0288    0.0058    0.0154    0.1093 ^ clkbuf_update_delay7270/Y (BUFx8_ASAP7_75t_L)
        1    1.0678    0.0059    0.0141    0.1234 ^ clkbuf_update_delay7271/Y (BUFx8_ASAP7_75t_L)
        1    1.2709    0.0060    0.0142    0.1376 ^ clkbuf_update_delay7272/Y (BUFx8_ASAP7_75t_L)
        1    2.5754    0.0069    0.0148    0.1525 ^ clkbuf_update_delay7273/Y (BUFx8_ASAP7_75t_L)
        1    3.0163    0.0087    0.0126    0.1651 ^ u_update_clock_gate.u_cell/GCLK (ICGx3_ASAP7_75t_L)
        4   31.9648    0.0211    0.0137    0.1788 ^ clkbuf_update_441/Y (BUFx12f_ASAP7_75t_L)
        4   26.8835    0.0197    0.0243    0.2031 ^ clkbuf_update_386/Y (BUFx12f_ASAP7_75t_L)
        4   26.1393    0.0170    0.0242    0.2272 ^ clkbuf_update_372/Y (BUFx12f_ASAP7_75t_L)
        2    2.6612    0.0064    0.0315    0.2587 ^ clkbuf_update_371/Y (BUFx12f_ASAP7_75t_L)
        1    0.7290    0.0061    0.0152    0.2740 ^ clkbuf_update_skew7169/Y (BUFx4_ASAP7_75t_L)
        1    1.0659    0.0065    0.0152    0.2891 ^ clkbuf_update_skew7170/Y (BUFx4_ASAP7_75t_L)
        9    6.5484    0.0099    0.0164    0.3055 ^ clkbuf_update_leaf_369/Y (BUFx8_ASAP7_75t_L)
                       0.0103    0.0011    0.3066 ^ u_update_port.port_meta[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.3166   clock uncertainty
                                 0.0000    0.3166   clock reconvergence pessimism
                                 0.0047    0.3213   library hold time
                                           0.3213   data required time
   -------------------------------------------------------------------------------------
                                           0.3213   data required time
                                          -0.3317   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0105   slack (MET)

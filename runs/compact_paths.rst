Worst paths of the compact derivative
=====================================

Excerpts of ``make VARIANT=compact path-classes`` and of the flow's timer on
the release 3.0 build (commit 779e325, fresh clone, empty build folder).
Flow timing after the routed ECO with extracted parasitics, ``clk`` at
1,111 ps, 30 ps setup and 10 ps hold uncertainty and 5% OCV.

Worst endpoint of each class
----------------------------

::

    class                  clock    corner check  slack_ps  endpoint
    input_to_register      clk      SS     setup     161.1  u_media_request.read_tag[75][4]$_DFFE_PP_/SE
    input_to_register      reg_clk  SS     setup     307.8  u_register_port.address_in[9]$_DFF_P_/SE
    input_to_register      clk      FF     hold       15.0  u_media_response.rsp_data[250]$_DFF_P_/D
    input_to_register      reg_clk  FF     hold       16.8  u_register_port.wdata_in[0]$_DFF_P_/D
    register_to_output     clk      SS     setup     211.7  media_rsp_ready
    register_to_output     reg_clk  SS     setup    5159.3  reg_irq
    register_to_output     clk      FF     hold       19.0  phy_rddata[171]
    register_to_output     reg_clk  FF     hold       53.0  scan_out[7]
    sram_to_register       clk      SS     setup     619.3  u_media_request.out_item[134]$_DFF_P_/D
    sram_to_register       clk      FF     hold      127.0  u_read_return.beat1_data[0]$_DFF_P_/D
    register_to_sram       clk      SS     setup     676.6  u_read_buffer.u_bank1_lane0.u_ram/wd_in[27]
    register_to_sram       clk      FF     hold       16.2  u_write_table.u_table.u_ram/wdata_in[48]
    register_to_register   clk      SS     setup      60.6  u_read_return.rdcrc[3]$_SDFF_PP0_/D
    register_to_register   reg_clk  SS     setup     656.5  u_register_port.u_clk_reset_sync.stage1$_DFF_P_/D
    register_to_register   clk      FF     hold       15.1  u_read_return.beat1_data[269]$_DFF_P_/SI
    register_to_register   reg_clk  FF     hold       20.7  u_register_port.rdata_out[9]$_DFFE_PP_/SI

Read CRC, the worst setup path
------------------------------

As in release 1.2, the worst path between registers is the read CRC tree,
22 levels of XOR from a beat's CRC register to ``rdcrc``.

::

    Startpoint: u_read_return.beat0_crc[3]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_read_return.rdcrc[3]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: ss

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock clk (rise edge)
     279.05  279.05   clock network delay (propagated)
       0.00  279.05 ^ u_read_return.beat0_crc[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      69.72  348.76 ^ u_read_return.beat0_crc[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      42.27  391.04 v _062775_/Y (XNOR2x2_ASAP7_75t_SL)
      42.72  433.76 ^ _062838_/Y (XOR2x2_ASAP7_75t_L)
      29.57  463.33 ^ _062839_/Y (XOR2x1_ASAP7_75t_L)
      40.73  504.05 ^ _076901_/Y (XOR2x1_ASAP7_75t_L)
      43.23  547.28 ^ _076907_/Y (XOR2x1_ASAP7_75t_L)
      45.40  592.68 ^ _076909_/Y (XNOR2x1_ASAP7_75t_L)
      40.34  633.02 ^ _082024_/Y (XNOR2x1_ASAP7_75t_L)
      49.55  682.57 ^ _082025_/Y (XNOR2x1_ASAP7_75t_R)
      51.88  734.45 ^ _082026_/Y (XOR2x1_ASAP7_75t_R)
      57.47  791.93 ^ _087562_/Y (XOR2x1_ASAP7_75t_R)
      40.99  832.92 ^ _090991_/Y (XNOR2x1_ASAP7_75t_L)
      57.46  890.38 ^ _091014_/Y (XOR2x1_ASAP7_75t_R)
      36.32  926.70 ^ _091015_/Y (XOR2x1_ASAP7_75t_L)
      39.34  966.04 v _091016_/Y (XOR2x2_ASAP7_75t_L)
      41.68 1007.72 v _091040_/Y (XOR2x1_ASAP7_75t_R)
      72.06 1079.79 ^ _091094_/Y (XOR2x2_ASAP7_75t_R)
      54.86 1134.65 ^ _091095_/Y (XOR2x1_ASAP7_75t_R)
      48.83 1183.48 ^ _091111_/Y (XOR2x1_ASAP7_75t_R)
      21.15 1204.63 v _091112_/Y (INVx1_ASAP7_75t_R)
      67.75 1272.38 v _091113_/Y (AO33x2_ASAP7_75t_R)
       0.06 1272.44 v u_read_return.rdcrc[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
            1272.44   data arrival time

    1111.00 1111.00   clock clk (rise edge)
     240.53 1351.53   clock network delay (propagated)
     -30.00 1321.53   clock uncertainty
      26.79 1348.33   clock reconvergence pessimism
            1348.33 ^ u_read_return.rdcrc[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     -15.34 1332.99   library setup time
            1332.99   data required time
    ---------------------------------------------------------
            1332.99   data required time
            -1272.44   data arrival time
    ---------------------------------------------------------
              60.55   slack (MET)

Media response input, the worst hold path at FF
-----------------------------------------------

The input is launched from the reference register at the mean arrival
(126.6 ps) and its register sees the clock 19 ps later; the port buffer
and two hold buffers carry it past the 15 ps margin.

::

    Startpoint: media_rsp_data[250] (input port clocked by clk)
    Endpoint: u_media_response.rsp_data[250]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Corner: ff

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock clk (rise edge)
     126.64  126.64   clock network delay (propagated)
       0.00  126.64 v input external delay
       0.56  127.20 v media_rsp_data[250] (in)
      20.65  147.84 v port_buffer3849/Y (BUFx4_ASAP7_75t_R)
      19.51  167.35 v hold8056/Y (BUFx2_ASAP7_75t_R)
      11.85  179.20 v hold8057/Y (BUFx2_ASAP7_75t_R)
       0.05  179.25 v u_media_response.rsp_data[250]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             179.25   data arrival time

       0.00    0.00   clock clk (rise edge)
     145.63  145.63   clock network delay (propagated)
      10.00  155.63   clock uncertainty
       0.00  155.63   clock reconvergence pessimism
             155.63 ^ u_media_response.rsp_data[250]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.60  164.23   library hold time
             164.23   data required time
    ---------------------------------------------------------
             164.23   data required time
            -179.25   data arrival time
    ---------------------------------------------------------
              15.01   slack (MET)

Worst paths of the DDR5-8000 grade
==================================

Excerpts of ``make GRADE=8000 path-classes`` on the release 2.0 build
(commit ebb18ef, fresh clone, empty build folder). Flow timing after the
routed ECO with extracted parasitics, ``clk`` at 1,000 ps, 30 ps
uncertainty and 5% OCV. Sign-off's own worst setup at SS is +86.7 ps, on the
same media response bus.

Worst endpoint of each class
----------------------------

::

    class                  clock    corner check  slack_ps  endpoint
    input_to_register      clk      SS     setup      84.1  u_media_response.rsp_data[28]$_DFF_P_/D
    input_to_register      reg_clk  SS     setup     372.8  u_register_port.rdata_out[12]$_DFFE_PP_/SE
    input_to_register      clk      FF     hold       15.1  u_write_receive.data[253]$_DFF_P_/D
    input_to_register      reg_clk  FF     hold       15.2  u_register_port.address_in[0]$_DFF_P_/D
    register_to_output     clk      SS     setup     112.5  media_req_valid
    register_to_output     reg_clk  SS     setup    5161.9  reg_irq
    register_to_output     clk      FF     hold       18.9  phy_rddata[138]
    register_to_output     reg_clk  FF     hold       56.5  scan_out[7]
    sram_to_register       clk      SS     setup     509.1  u_media_request.out_item[64]$_DFF_P_/D
    sram_to_register       clk      FF     hold      108.1  u_read_return.beat1_data[76]$_DFF_P_/D
    register_to_sram       clk      SS     setup     574.4  u_read_buffer.u_bank1_lane1.u_ram/wd_in[45]
    register_to_sram       clk      FF     hold       19.2  u_write_buffer.u_bank0_lane1.u_ram/wd_in[51]
    register_to_register   clk      SS     setup      91.9  u_read_return.rdcrc[5]$_SDFF_PP0_/D
    register_to_register   reg_clk  SS     setup     673.9  u_register_port.u_clk_reset_sync.stage1$_DFF_P_/D
    register_to_register   clk      FF     hold       15.1  u_read_return.beat1_data[154]$_DFF_P_/SI
    register_to_register   reg_clk  FF     hold       18.8  u_register_port.error_out$_DFFE_PP_/SI

Media response input, the worst setup path
------------------------------------------

The port buffer and six hold buffers are most of the path. The same bus
holds the worst hold at FF.

::

    Startpoint: media_rsp_data[28] (input port clocked by clk)
    Endpoint: u_media_response.rsp_data[28]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: ss
    
      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock clk (rise edge)
     275.02  275.02   clock network delay (propagated)
     560.00  835.02 v input external delay
       2.04  837.05 v media_rsp_data[28] (in)
      41.25  878.30 v hold6218/Y (BUFx4_ASAP7_75t_R)
      40.85  919.15 v hold6219/Y (BUFx4_ASAP7_75t_R)
      41.49  960.64 v hold6220/Y (BUFx4_ASAP7_75t_R)
      41.79 1002.43 v port_buffer3768/Y (BUFx4_ASAP7_75t_R)
      40.99 1043.42 v hold9666/Y (BUFx4_ASAP7_75t_R)
      40.65 1084.07 v hold10194/Y (BUFx4_ASAP7_75t_R)
      30.72 1114.79 v hold11571/Y (BUFx2_ASAP7_75t_R)
       0.07 1114.86 v u_media_response.rsp_data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            1114.86   data arrival time
    
    1000.00 1000.00   clock clk (rise edge)
     241.32 1241.32   clock network delay (propagated)
     -30.00 1211.32   clock uncertainty
       0.00 1211.32   clock reconvergence pessimism
            1211.32 ^ u_media_response.rsp_data[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -12.40 1198.93   library setup time
            1198.93   data required time
    ---------------------------------------------------------
            1198.93   data required time
            -1114.86   data arrival time
    ---------------------------------------------------------

Read CRC, the worst register to register path
---------------------------------------------

::

    Startpoint: u_read_return.beat0_crc[2]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_read_return.rdcrc[5]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: ss
    
      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock clk (rise edge)
     276.37  276.37   clock network delay (propagated)
       0.00  276.37 ^ u_read_return.beat0_crc[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      71.74  348.11 ^ u_read_return.beat0_crc[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      34.99  383.10 ^ _064952_/Y (XNOR2x1_ASAP7_75t_SL)
      42.75  425.84 v _064953_/Y (XNOR2x2_ASAP7_75t_SL)
      27.59  453.44 v _077770_/Y (XNOR2x1_ASAP7_75t_SL)
      36.64  490.07 ^ _077774_/Y (XOR2x2_ASAP7_75t_SL)
      27.88  517.95 ^ _077786_/Y (XOR2x1_ASAP7_75t_SL)
      31.30  549.25 v _077787_/Y (XOR2x2_ASAP7_75t_SL)
      32.18  581.43 v _077788_/Y (XNOR2x1_ASAP7_75t_SL)
      38.82  620.25 v _077789_/Y (XNOR2x1_ASAP7_75t_L)
      40.41  660.66 v _083050_/Y (XOR2x1_ASAP7_75t_L)
      30.31  690.97 v remap8806/Y (XNOR2x1_ASAP7_75t_L)
      49.92  740.89 ^ remap8807/Y (XOR2x2_ASAP7_75t_L)
      33.66  774.55 ^ _091385_/Y (XNOR2x1_ASAP7_75t_L)
      35.54  810.09 ^ remap9124/Y (XNOR2x1_ASAP7_75t_L)
      70.23  880.32 v _095289_/Y (XNOR2x2_ASAP7_75t_R)
      36.27  916.59 v _095298_/Y (XNOR2x1_ASAP7_75t_R)
      49.67  966.27 ^ _095299_/Y (XNOR2x2_ASAP7_75t_R)
      45.20 1011.47 v _095300_/Y (XNOR2x2_ASAP7_75t_L)
      56.18 1067.65 ^ _095304_/Y (XOR2x2_ASAP7_75t_R)
      12.47 1080.12 v _095305_/Y (INVx1_ASAP7_75t_L)
      46.45 1126.57 v _095314_/Y (AO33x2_ASAP7_75t_L)
       0.07 1126.64 v u_read_return.rdcrc[5]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)
            1126.64   data arrival time
    
    1000.00 1000.00   clock clk (rise edge)
     234.95 1234.95   clock network delay (propagated)
     -30.00 1204.95   clock uncertainty
      26.71 1231.66   clock reconvergence pessimism
            1231.66 ^ u_read_return.rdcrc[5]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_R)
     -13.11 1218.55   library setup time
            1218.55   data required time
    ---------------------------------------------------------
            1218.55   data required time
            -1126.64   data arrival time
    ---------------------------------------------------------
              91.91   slack (MET)
    

module cfm_quad (clk_core,
    drn_credit,
    drn_valid,
    evt_busy,
    exp_valid,
    rst_core_n,
    cfg_dev_enable,
    cfg_hold_react,
    dev_cap,
    dev_hold,
    drn_data,
    drn_dev,
    evt_drop,
    evt_fail,
    evt_skip,
    exp_addr,
    exp_data,
    exp_mask,
    scan_in,
    scan_out);
 input clk_core;
 input drn_credit;
 output drn_valid;
 output evt_busy;
 input exp_valid;
 input rst_core_n;
 input [3:0] cfg_dev_enable;
 input [3:0] cfg_hold_react;
 input [127:0] dev_cap;
 output [3:0] dev_hold;
 output [59:0] drn_data;
 output [1:0] drn_dev;
 output [3:0] evt_drop;
 output [3:0] evt_fail;
 output [3:0] evt_skip;
 input [27:0] exp_addr;
 input [31:0] exp_data;
 input [31:0] exp_mask;
 input [5:0] scan_in;
 output [5:0] scan_out;
endmodule

{
  "prefix": "ingress_enable_eco",
  "scan_before": "u_registers.read_pending$_SDFF_PP0_",
  "registers": [
    {"name": "u_registers.enable_access$_SDFF_PP0_", "d": "access_next", "qn": "access_n"},
    {"name": "u_registers.ingress_enable[{bit}]$_SDFFE_PP1P_", "bits": 8, "d": "enable_next[{bit}]", "qn": "enable_n[{bit}]"}
  ],
  "ports": [
    {"patch": "rst_n", "port": "rst_n"},
    {"patch": "hsel", "port": "hsel"},
    {"patch": "htrans_active", "port": "htrans[1]"},
    {"patch": "hready", "port": "hready"},
    {"patch": "word_address[{bit}]", "bits": 10, "port": "haddr[{bit2}]"},
    {"patch": "hwdata[{bit}]", "bits": 8, "port": "hwdata[{bit}]"}
  ],
  "register_outputs": [
    {"patch": "lane0_n", "register": "u_registers.lane0$_DFF_P_", "pin": "QN"},
    {"patch": "read_pending_n", "register": "u_registers.read_pending$_SDFF_PP0_", "pin": "QN"},
    {"patch": "read_weight_n", "register": "u_registers.read_weight$_DFF_P_", "pin": "QN"},
    {"patch": "read_vtime_n", "register": "u_registers.read_vtime$_DFF_P_", "pin": "QN"}
  ],
  "replaced_inputs": [
    {"patch": "ready_next[{bit}]", "bits": 8, "register": "g_ingress[{bit}].u_ingress.u_skid.in_ready$_SDFF_PP0_", "pin": "D", "new": "ready_gated[{bit}]"},
    {"patch": "read_next[{bit}]", "bits": 8, "register": "u_registers.hrdata[{bit}]$_SDFF_PP0_", "pin": "D", "new": "read_merged[{bit}]"}
  ]
}

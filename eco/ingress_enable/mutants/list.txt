unpatched       +test=enable_register  release 1.1 RTL with the patched bench, rtl.patch taken back
ungated         +test=enable_register  in_ready ignores the enable bit
reset_zero      +test=enable_register  INGRESS_ENABLE resets to 0x00
early           +test=enable_register  write data reaches the ports during the write's data phase, one edge early
late            +test=enable_register  skid buffer takes the enable bit one edge late
alias           +test=enable_register  decode of haddr[9:2] only, so the register also answers at 0x520, 0x920 and 0xD20
any_lane        +test=enable_register  write loads the bits whatever its byte lanes
read_writes     +test=enable_register  read wait state not checked, so a read loads hwdata
no_readback     +test=enable_register  read of 0x120 returns 0
write_in_reset  survives               a write wins over reset, a difference that lasts one reset cycle and reaches no port (see README)
live_lanes      +test=enable_register  write lane taken from the next address phase on the bus instead of the held lane0
idle_decode     +test=enable_register  access flag also set by an IDLE transfer, htrans not decoded
no_hsel         +test=enable_register  access flag set without hsel

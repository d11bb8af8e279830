# BASE REGISTERS WHOSE NEXT STATE CHANGES
u_regs\.fault\$.*
u_regs\.rsp_rdata\[([0-9]|1[0-5])\]\$.*

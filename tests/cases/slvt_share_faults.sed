# every RVT and LVT inverter and buffer turned into its SLVT twin
s/^\( *- [^ ]* \(INV\|BUF\)[A-Za-z0-9]*_ASAP7_75t_\)[RL] /\1SL /

# One collar flop and one pass-through flop of the top lose their scan input
0,/__sdf\([a-z]*_[0-9]* \\u_collar_\)/s//__df\1/
0,/__sdf\([a-z]*_[0-9]* \\u_wave_stage\)/s//__df\1/

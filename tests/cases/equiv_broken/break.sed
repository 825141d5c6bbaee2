$!N
s/^\( *\)BUFx[0-9a-z]*_ASAP7_75t_[A-Z]*\( [^\n]*\n *\.Y(out_valid));\)$/\1INVx1_ASAP7_75t_R\2/
P
D

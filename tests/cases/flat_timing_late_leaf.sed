0,/^ *SDFH[^ ]* [^(]*(\.CLK([^)]*)/{
/^ *SDFH[^ ]* [^(]*(\.CLK([^)]*)/{
h
x
s/.*\.CLK(\([^)]*\)).*/\1/
x
s/\.CLK([^)]*)/.CLK(late_leaf_net_11)/
}
}
/^endmodule/{
x
s/.*/ BUFx2_ASAP7_75t_R late_leaf_0 (.A(&),\n    .Y(late_leaf_net_0));/
p
x
i\
 BUFx2_ASAP7_75t_R late_leaf_1 (.A(late_leaf_net_0),\
    .Y(late_leaf_net_1));\
 BUFx2_ASAP7_75t_R late_leaf_2 (.A(late_leaf_net_1),\
    .Y(late_leaf_net_2));\
 BUFx2_ASAP7_75t_R late_leaf_3 (.A(late_leaf_net_2),\
    .Y(late_leaf_net_3));\
 BUFx2_ASAP7_75t_R late_leaf_4 (.A(late_leaf_net_3),\
    .Y(late_leaf_net_4));\
 BUFx2_ASAP7_75t_R late_leaf_5 (.A(late_leaf_net_4),\
    .Y(late_leaf_net_5));\
 BUFx2_ASAP7_75t_R late_leaf_6 (.A(late_leaf_net_5),\
    .Y(late_leaf_net_6));\
 BUFx2_ASAP7_75t_R late_leaf_7 (.A(late_leaf_net_6),\
    .Y(late_leaf_net_7));\
 BUFx2_ASAP7_75t_R late_leaf_8 (.A(late_leaf_net_7),\
    .Y(late_leaf_net_8));\
 BUFx2_ASAP7_75t_R late_leaf_9 (.A(late_leaf_net_8),\
    .Y(late_leaf_net_9));\
 BUFx2_ASAP7_75t_R late_leaf_10 (.A(late_leaf_net_9),\
    .Y(late_leaf_net_10));\
 BUFx2_ASAP7_75t_R late_leaf_11 (.A(late_leaf_net_10),\
    .Y(late_leaf_net_11));
}

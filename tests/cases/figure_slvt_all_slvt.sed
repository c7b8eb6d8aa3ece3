s/\(^ *[A-Za-z0-9]*_ASAP7_75t_\)[LR] /\1SL /

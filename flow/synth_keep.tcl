# keep marked registers apart
# A register whose output wire carries (* keep *) is split into single-bit flops, and each
# flop is marked keep, because the wire attribute alone lets synthesis merge equal copies.
simplemap a:keep %ci1 {t:$*dff*} %i
setattr -set keep 1 a:keep %ci1 {t:$_*DFF*_} %i

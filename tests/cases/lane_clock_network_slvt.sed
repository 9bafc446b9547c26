# Every register, clock gate and clock buffer of the lane in SLVT.
/^COMPONENTS/,/^END COMPONENTS/{
  / \(SDF\|ICG\)[A-Za-z0-9]*_ASAP7_75t_[RL] /s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
  /^    - clkbuf_/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
}

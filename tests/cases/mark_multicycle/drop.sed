# A stage's SDC without the time mark's multicycle, which the stage check must fail.
/^set_multicycle_path/,/mark_sample_q/d

# Top timing model guard bands

# Keep these margins, in ps, at the subsystem's pins when you time the chip with the top's timing model. The
# model is written without the top's 5% OCV, which write_timing_model leaves out of every arc, and each
# clock-to-output arc holds the latest path alone, which the chip also reads for hold. Each band is the model's
# optimism against flat timing, rounded up to a multiple of 5 ps with at least 1 ps to spare, on the builds of
# runs 027, 029, 034 and 036, whichever is largest, because the top's placement moves the optimism by a few
# ps. Run 036's build raised the fill group's input hold from 20 to 25 (19.5 ps of optimism). Output setup needs none, because the model is pessimistic there.
set model_margin_ps {
  command_link     {inputs {setup 50 hold 25} outputs {setup 0 hold 35}}
  sync_completion  {inputs {setup 50 hold 25} outputs {setup 0 hold 30}}
  fill             {inputs {setup 55 hold 25} outputs {setup 0 hold 30}}
  lookup0          {inputs {setup 50 hold 20} outputs {setup 0 hold 45}}
  lookup1          {inputs {setup 50 hold 25} outputs {setup 0 hold 40}}
  lookup2          {inputs {setup 50 hold 25} outputs {setup 0 hold 45}}
  lookup3          {inputs {setup 55 hold 25} outputs {setup 0 hold 45}}
  ahb_lite         {inputs {setup 50 hold 5} outputs {setup 0 hold 30}}
}

# The TT model is held to flat timing at TT too, although sign-off reads SS and FF alone. Its bands follow the
# same rule on the builds of runs 028, 029, 034 and 036, where setup and hold are both taken at TT. Hold needs more
# here than at FF. Run 036's build raised the input hold of the fill group (25.0 ps of optimism) and of lookup0
# (28.3 ps) from 25 to 30, and run 042's that of the command link (25.8 ps) from 25 to 30.
set typical_margin_ps {
  command_link     {inputs {setup 40 hold 30} outputs {setup 0 hold 45}}
  sync_completion  {inputs {setup 40 hold 30} outputs {setup 0 hold 40}}
  fill             {inputs {setup 45 hold 30} outputs {setup 0 hold 45}}
  lookup0          {inputs {setup 45 hold 30} outputs {setup 0 hold 55}}
  lookup1          {inputs {setup 40 hold 30} outputs {setup 0 hold 50}}
  lookup2          {inputs {setup 45 hold 30} outputs {setup 0 hold 55}}
  lookup3          {inputs {setup 45 hold 30} outputs {setup 0 hold 55}}
  ahb_lite         {inputs {setup 40 hold 10} outputs {setup 0 hold 35}}
}

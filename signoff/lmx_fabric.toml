include = "signoff/lmx_fabric.limits.toml"
design = "designs/lmx_fabric.json"
patience = 4

[files]
synth = "build/lmx_fabric/results/asap7/lmx_fabric/base/1_2_yosys.v"
odb = "build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb"
gds = "build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/lmx_fabric/lmx_fabric.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lmx_fabric/lmx_fabric.sdc"]

# Power over the 2,000 virus cycles alone. Each of the 42 bumps feeds the
# four 1.6 um M9 strips under its 16 um pad, at four rows 4 um apart, since
# the pad lands on each strip over its whole 16 um. The
# sources below are written by flow/lmx_fabric/bump_sources.py from the
# bumps.txt that the grid step leaves beside the results. Columns alternate
# VDD and VSS at a 50 um pitch, centred on the 668.928 x 151.74 um die.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 16.664, 19.87], ["M9", 16.664, 23.87], ["M9", 16.664, 27.87], ["M9", 16.664, 31.87], ["M9", 11.864, 19.87], ["M9", 11.864, 23.87], ["M9", 11.864, 27.87], ["M9", 11.864, 31.87], ["M9", 7.064, 19.87], ["M9", 7.064, 23.87], ["M9", 7.064, 27.87], ["M9", 7.064, 31.87], ["M9", 2.264, 19.87], ["M9", 2.264, 23.87], ["M9", 2.264, 27.87], ["M9", 2.264, 31.87], ["M9", 16.664, 69.87], ["M9", 16.664, 73.87], ["M9", 16.664, 77.87], ["M9", 16.664, 81.87], ["M9", 11.864, 69.87], ["M9", 11.864, 73.87], ["M9", 11.864, 77.87], ["M9", 11.864, 81.87], ["M9", 7.064, 69.87], ["M9", 7.064, 73.87], ["M9", 7.064, 77.87], ["M9", 7.064, 81.87], ["M9", 2.264, 69.87], ["M9", 2.264, 73.87], ["M9", 2.264, 77.87], ["M9", 2.264, 81.87], ["M9", 16.664, 119.87], ["M9", 16.664, 123.87], ["M9", 16.664, 127.87], ["M9", 16.664, 131.87], ["M9", 11.864, 119.87], ["M9", 11.864, 123.87], ["M9", 11.864, 127.87], ["M9", 11.864, 131.87], ["M9", 7.064, 119.87], ["M9", 7.064, 123.87], ["M9", 7.064, 127.87], ["M9", 7.064, 131.87], ["M9", 2.264, 119.87], ["M9", 2.264, 123.87], ["M9", 2.264, 127.87], ["M9", 2.264, 131.87], ["M9", 116.664, 19.87], ["M9", 116.664, 23.87], ["M9", 116.664, 27.87], ["M9", 116.664, 31.87], ["M9", 111.864, 19.87], ["M9", 111.864, 23.87], ["M9", 111.864, 27.87], ["M9", 111.864, 31.87], ["M9", 107.064, 19.87], ["M9", 107.064, 23.87], ["M9", 107.064, 27.87], ["M9", 107.064, 31.87], ["M9", 102.264, 19.87], ["M9", 102.264, 23.87], ["M9", 102.264, 27.87], ["M9", 102.264, 31.87], ["M9", 116.664, 69.87], ["M9", 116.664, 73.87], ["M9", 116.664, 77.87], ["M9", 116.664, 81.87], ["M9", 111.864, 69.87], ["M9", 111.864, 73.87], ["M9", 111.864, 77.87], ["M9", 111.864, 81.87], ["M9", 107.064, 69.87], ["M9", 107.064, 73.87], ["M9", 107.064, 77.87], ["M9", 107.064, 81.87], ["M9", 102.264, 69.87], ["M9", 102.264, 73.87], ["M9", 102.264, 77.87], ["M9", 102.264, 81.87], ["M9", 116.664, 119.87], ["M9", 116.664, 123.87], ["M9", 116.664, 127.87], ["M9", 116.664, 131.87], ["M9", 111.864, 119.87], ["M9", 111.864, 123.87], ["M9", 111.864, 127.87], ["M9", 111.864, 131.87], ["M9", 107.064, 119.87], ["M9", 107.064, 123.87], ["M9", 107.064, 127.87], ["M9", 107.064, 131.87], ["M9", 102.264, 119.87], ["M9", 102.264, 123.87], ["M9", 102.264, 127.87], ["M9", 102.264, 131.87], ["M9", 216.664, 19.87], ["M9", 216.664, 23.87], ["M9", 216.664, 27.87], ["M9", 216.664, 31.87], ["M9", 211.864, 19.87], ["M9", 211.864, 23.87], ["M9", 211.864, 27.87], ["M9", 211.864, 31.87], ["M9", 207.064, 19.87], ["M9", 207.064, 23.87], ["M9", 207.064, 27.87], ["M9", 207.064, 31.87], ["M9", 202.264, 19.87], ["M9", 202.264, 23.87], ["M9", 202.264, 27.87], ["M9", 202.264, 31.87], ["M9", 216.664, 69.87], ["M9", 216.664, 73.87], ["M9", 216.664, 77.87], ["M9", 216.664, 81.87], ["M9", 211.864, 69.87], ["M9", 211.864, 73.87], ["M9", 211.864, 77.87], ["M9", 211.864, 81.87], ["M9", 207.064, 69.87], ["M9", 207.064, 73.87], ["M9", 207.064, 77.87], ["M9", 207.064, 81.87], ["M9", 202.264, 69.87], ["M9", 202.264, 73.87], ["M9", 202.264, 77.87], ["M9", 202.264, 81.87], ["M9", 216.664, 119.87], ["M9", 216.664, 123.87], ["M9", 216.664, 127.87], ["M9", 216.664, 131.87], ["M9", 211.864, 119.87], ["M9", 211.864, 123.87], ["M9", 211.864, 127.87], ["M9", 211.864, 131.87], ["M9", 207.064, 119.87], ["M9", 207.064, 123.87], ["M9", 207.064, 127.87], ["M9", 207.064, 131.87], ["M9", 202.264, 119.87], ["M9", 202.264, 123.87], ["M9", 202.264, 127.87], ["M9", 202.264, 131.87], ["M9", 316.664, 19.87], ["M9", 316.664, 23.87], ["M9", 316.664, 27.87], ["M9", 316.664, 31.87], ["M9", 311.864, 19.87], ["M9", 311.864, 23.87], ["M9", 311.864, 27.87], ["M9", 311.864, 31.87], ["M9", 307.064, 19.87], ["M9", 307.064, 23.87], ["M9", 307.064, 27.87], ["M9", 307.064, 31.87], ["M9", 302.264, 19.87], ["M9", 302.264, 23.87], ["M9", 302.264, 27.87], ["M9", 302.264, 31.87], ["M9", 316.664, 69.87], ["M9", 316.664, 73.87], ["M9", 316.664, 77.87], ["M9", 316.664, 81.87], ["M9", 311.864, 69.87], ["M9", 311.864, 73.87], ["M9", 311.864, 77.87], ["M9", 311.864, 81.87], ["M9", 307.064, 69.87], ["M9", 307.064, 73.87], ["M9", 307.064, 77.87], ["M9", 307.064, 81.87], ["M9", 302.264, 69.87], ["M9", 302.264, 73.87], ["M9", 302.264, 77.87], ["M9", 302.264, 81.87], ["M9", 316.664, 119.87], ["M9", 316.664, 123.87], ["M9", 316.664, 127.87], ["M9", 316.664, 131.87], ["M9", 311.864, 119.87], ["M9", 311.864, 123.87], ["M9", 311.864, 127.87], ["M9", 311.864, 131.87], ["M9", 307.064, 119.87], ["M9", 307.064, 123.87], ["M9", 307.064, 127.87], ["M9", 307.064, 131.87], ["M9", 302.264, 119.87], ["M9", 302.264, 123.87], ["M9", 302.264, 127.87], ["M9", 302.264, 131.87], ["M9", 416.664, 19.87], ["M9", 416.664, 23.87], ["M9", 416.664, 27.87], ["M9", 416.664, 31.87], ["M9", 411.864, 19.87], ["M9", 411.864, 23.87], ["M9", 411.864, 27.87], ["M9", 411.864, 31.87], ["M9", 407.064, 19.87], ["M9", 407.064, 23.87], ["M9", 407.064, 27.87], ["M9", 407.064, 31.87], ["M9", 402.264, 19.87], ["M9", 402.264, 23.87], ["M9", 402.264, 27.87], ["M9", 402.264, 31.87], ["M9", 416.664, 69.87], ["M9", 416.664, 73.87], ["M9", 416.664, 77.87], ["M9", 416.664, 81.87], ["M9", 411.864, 69.87], ["M9", 411.864, 73.87], ["M9", 411.864, 77.87], ["M9", 411.864, 81.87], ["M9", 407.064, 69.87], ["M9", 407.064, 73.87], ["M9", 407.064, 77.87], ["M9", 407.064, 81.87], ["M9", 402.264, 69.87], ["M9", 402.264, 73.87], ["M9", 402.264, 77.87], ["M9", 402.264, 81.87], ["M9", 416.664, 119.87], ["M9", 416.664, 123.87], ["M9", 416.664, 127.87], ["M9", 416.664, 131.87], ["M9", 411.864, 119.87], ["M9", 411.864, 123.87], ["M9", 411.864, 127.87], ["M9", 411.864, 131.87], ["M9", 407.064, 119.87], ["M9", 407.064, 123.87], ["M9", 407.064, 127.87], ["M9", 407.064, 131.87], ["M9", 402.264, 119.87], ["M9", 402.264, 123.87], ["M9", 402.264, 127.87], ["M9", 402.264, 131.87], ["M9", 516.664, 19.87], ["M9", 516.664, 23.87], ["M9", 516.664, 27.87], ["M9", 516.664, 31.87], ["M9", 511.864, 19.87], ["M9", 511.864, 23.87], ["M9", 511.864, 27.87], ["M9", 511.864, 31.87], ["M9", 507.064, 19.87], ["M9", 507.064, 23.87], ["M9", 507.064, 27.87], ["M9", 507.064, 31.87], ["M9", 502.264, 19.87], ["M9", 502.264, 23.87], ["M9", 502.264, 27.87], ["M9", 502.264, 31.87], ["M9", 516.664, 69.87], ["M9", 516.664, 73.87], ["M9", 516.664, 77.87], ["M9", 516.664, 81.87], ["M9", 511.864, 69.87], ["M9", 511.864, 73.87], ["M9", 511.864, 77.87], ["M9", 511.864, 81.87], ["M9", 507.064, 69.87], ["M9", 507.064, 73.87], ["M9", 507.064, 77.87], ["M9", 507.064, 81.87], ["M9", 502.264, 69.87], ["M9", 502.264, 73.87], ["M9", 502.264, 77.87], ["M9", 502.264, 81.87], ["M9", 516.664, 119.87], ["M9", 516.664, 123.87], ["M9", 516.664, 127.87], ["M9", 516.664, 131.87], ["M9", 511.864, 119.87], ["M9", 511.864, 123.87], ["M9", 511.864, 127.87], ["M9", 511.864, 131.87], ["M9", 507.064, 119.87], ["M9", 507.064, 123.87], ["M9", 507.064, 127.87], ["M9", 507.064, 131.87], ["M9", 502.264, 119.87], ["M9", 502.264, 123.87], ["M9", 502.264, 127.87], ["M9", 502.264, 131.87], ["M9", 616.664, 19.87], ["M9", 616.664, 23.87], ["M9", 616.664, 27.87], ["M9", 616.664, 31.87], ["M9", 611.864, 19.87], ["M9", 611.864, 23.87], ["M9", 611.864, 27.87], ["M9", 611.864, 31.87], ["M9", 607.064, 19.87], ["M9", 607.064, 23.87], ["M9", 607.064, 27.87], ["M9", 607.064, 31.87], ["M9", 602.264, 19.87], ["M9", 602.264, 23.87], ["M9", 602.264, 27.87], ["M9", 602.264, 31.87], ["M9", 616.664, 69.87], ["M9", 616.664, 73.87], ["M9", 616.664, 77.87], ["M9", 616.664, 81.87], ["M9", 611.864, 69.87], ["M9", 611.864, 73.87], ["M9", 611.864, 77.87], ["M9", 611.864, 81.87], ["M9", 607.064, 69.87], ["M9", 607.064, 73.87], ["M9", 607.064, 77.87], ["M9", 607.064, 81.87], ["M9", 602.264, 69.87], ["M9", 602.264, 73.87], ["M9", 602.264, 77.87], ["M9", 602.264, 81.87], ["M9", 616.664, 119.87], ["M9", 616.664, 123.87], ["M9", 616.664, 127.87], ["M9", 616.664, 131.87], ["M9", 611.864, 119.87], ["M9", 611.864, 123.87], ["M9", 611.864, 127.87], ["M9", 611.864, 131.87], ["M9", 607.064, 119.87], ["M9", 607.064, 123.87], ["M9", 607.064, 127.87], ["M9", 607.064, 131.87], ["M9", 602.264, 119.87], ["M9", 602.264, 123.87], ["M9", 602.264, 127.87], ["M9", 602.264, 131.87]]
sources.VSS = [["M9", 66.664, 19.87], ["M9", 66.664, 23.87], ["M9", 66.664, 27.87], ["M9", 66.664, 31.87], ["M9", 61.864, 19.87], ["M9", 61.864, 23.87], ["M9", 61.864, 27.87], ["M9", 61.864, 31.87], ["M9", 57.064, 19.87], ["M9", 57.064, 23.87], ["M9", 57.064, 27.87], ["M9", 57.064, 31.87], ["M9", 52.264, 19.87], ["M9", 52.264, 23.87], ["M9", 52.264, 27.87], ["M9", 52.264, 31.87], ["M9", 66.664, 69.87], ["M9", 66.664, 73.87], ["M9", 66.664, 77.87], ["M9", 66.664, 81.87], ["M9", 61.864, 69.87], ["M9", 61.864, 73.87], ["M9", 61.864, 77.87], ["M9", 61.864, 81.87], ["M9", 57.064, 69.87], ["M9", 57.064, 73.87], ["M9", 57.064, 77.87], ["M9", 57.064, 81.87], ["M9", 52.264, 69.87], ["M9", 52.264, 73.87], ["M9", 52.264, 77.87], ["M9", 52.264, 81.87], ["M9", 66.664, 119.87], ["M9", 66.664, 123.87], ["M9", 66.664, 127.87], ["M9", 66.664, 131.87], ["M9", 61.864, 119.87], ["M9", 61.864, 123.87], ["M9", 61.864, 127.87], ["M9", 61.864, 131.87], ["M9", 57.064, 119.87], ["M9", 57.064, 123.87], ["M9", 57.064, 127.87], ["M9", 57.064, 131.87], ["M9", 52.264, 119.87], ["M9", 52.264, 123.87], ["M9", 52.264, 127.87], ["M9", 52.264, 131.87], ["M9", 166.664, 19.87], ["M9", 166.664, 23.87], ["M9", 166.664, 27.87], ["M9", 166.664, 31.87], ["M9", 161.864, 19.87], ["M9", 161.864, 23.87], ["M9", 161.864, 27.87], ["M9", 161.864, 31.87], ["M9", 157.064, 19.87], ["M9", 157.064, 23.87], ["M9", 157.064, 27.87], ["M9", 157.064, 31.87], ["M9", 152.264, 19.87], ["M9", 152.264, 23.87], ["M9", 152.264, 27.87], ["M9", 152.264, 31.87], ["M9", 166.664, 69.87], ["M9", 166.664, 73.87], ["M9", 166.664, 77.87], ["M9", 166.664, 81.87], ["M9", 161.864, 69.87], ["M9", 161.864, 73.87], ["M9", 161.864, 77.87], ["M9", 161.864, 81.87], ["M9", 157.064, 69.87], ["M9", 157.064, 73.87], ["M9", 157.064, 77.87], ["M9", 157.064, 81.87], ["M9", 152.264, 69.87], ["M9", 152.264, 73.87], ["M9", 152.264, 77.87], ["M9", 152.264, 81.87], ["M9", 166.664, 119.87], ["M9", 166.664, 123.87], ["M9", 166.664, 127.87], ["M9", 166.664, 131.87], ["M9", 161.864, 119.87], ["M9", 161.864, 123.87], ["M9", 161.864, 127.87], ["M9", 161.864, 131.87], ["M9", 157.064, 119.87], ["M9", 157.064, 123.87], ["M9", 157.064, 127.87], ["M9", 157.064, 131.87], ["M9", 152.264, 119.87], ["M9", 152.264, 123.87], ["M9", 152.264, 127.87], ["M9", 152.264, 131.87], ["M9", 266.664, 19.87], ["M9", 266.664, 23.87], ["M9", 266.664, 27.87], ["M9", 266.664, 31.87], ["M9", 261.864, 19.87], ["M9", 261.864, 23.87], ["M9", 261.864, 27.87], ["M9", 261.864, 31.87], ["M9", 257.064, 19.87], ["M9", 257.064, 23.87], ["M9", 257.064, 27.87], ["M9", 257.064, 31.87], ["M9", 252.264, 19.87], ["M9", 252.264, 23.87], ["M9", 252.264, 27.87], ["M9", 252.264, 31.87], ["M9", 266.664, 69.87], ["M9", 266.664, 73.87], ["M9", 266.664, 77.87], ["M9", 266.664, 81.87], ["M9", 261.864, 69.87], ["M9", 261.864, 73.87], ["M9", 261.864, 77.87], ["M9", 261.864, 81.87], ["M9", 257.064, 69.87], ["M9", 257.064, 73.87], ["M9", 257.064, 77.87], ["M9", 257.064, 81.87], ["M9", 252.264, 69.87], ["M9", 252.264, 73.87], ["M9", 252.264, 77.87], ["M9", 252.264, 81.87], ["M9", 266.664, 119.87], ["M9", 266.664, 123.87], ["M9", 266.664, 127.87], ["M9", 266.664, 131.87], ["M9", 261.864, 119.87], ["M9", 261.864, 123.87], ["M9", 261.864, 127.87], ["M9", 261.864, 131.87], ["M9", 257.064, 119.87], ["M9", 257.064, 123.87], ["M9", 257.064, 127.87], ["M9", 257.064, 131.87], ["M9", 252.264, 119.87], ["M9", 252.264, 123.87], ["M9", 252.264, 127.87], ["M9", 252.264, 131.87], ["M9", 366.664, 19.87], ["M9", 366.664, 23.87], ["M9", 366.664, 27.87], ["M9", 366.664, 31.87], ["M9", 361.864, 19.87], ["M9", 361.864, 23.87], ["M9", 361.864, 27.87], ["M9", 361.864, 31.87], ["M9", 357.064, 19.87], ["M9", 357.064, 23.87], ["M9", 357.064, 27.87], ["M9", 357.064, 31.87], ["M9", 352.264, 19.87], ["M9", 352.264, 23.87], ["M9", 352.264, 27.87], ["M9", 352.264, 31.87], ["M9", 366.664, 69.87], ["M9", 366.664, 73.87], ["M9", 366.664, 77.87], ["M9", 366.664, 81.87], ["M9", 361.864, 69.87], ["M9", 361.864, 73.87], ["M9", 361.864, 77.87], ["M9", 361.864, 81.87], ["M9", 357.064, 69.87], ["M9", 357.064, 73.87], ["M9", 357.064, 77.87], ["M9", 357.064, 81.87], ["M9", 352.264, 69.87], ["M9", 352.264, 73.87], ["M9", 352.264, 77.87], ["M9", 352.264, 81.87], ["M9", 366.664, 119.87], ["M9", 366.664, 123.87], ["M9", 366.664, 127.87], ["M9", 366.664, 131.87], ["M9", 361.864, 119.87], ["M9", 361.864, 123.87], ["M9", 361.864, 127.87], ["M9", 361.864, 131.87], ["M9", 357.064, 119.87], ["M9", 357.064, 123.87], ["M9", 357.064, 127.87], ["M9", 357.064, 131.87], ["M9", 352.264, 119.87], ["M9", 352.264, 123.87], ["M9", 352.264, 127.87], ["M9", 352.264, 131.87], ["M9", 466.664, 19.87], ["M9", 466.664, 23.87], ["M9", 466.664, 27.87], ["M9", 466.664, 31.87], ["M9", 461.864, 19.87], ["M9", 461.864, 23.87], ["M9", 461.864, 27.87], ["M9", 461.864, 31.87], ["M9", 457.064, 19.87], ["M9", 457.064, 23.87], ["M9", 457.064, 27.87], ["M9", 457.064, 31.87], ["M9", 452.264, 19.87], ["M9", 452.264, 23.87], ["M9", 452.264, 27.87], ["M9", 452.264, 31.87], ["M9", 466.664, 69.87], ["M9", 466.664, 73.87], ["M9", 466.664, 77.87], ["M9", 466.664, 81.87], ["M9", 461.864, 69.87], ["M9", 461.864, 73.87], ["M9", 461.864, 77.87], ["M9", 461.864, 81.87], ["M9", 457.064, 69.87], ["M9", 457.064, 73.87], ["M9", 457.064, 77.87], ["M9", 457.064, 81.87], ["M9", 452.264, 69.87], ["M9", 452.264, 73.87], ["M9", 452.264, 77.87], ["M9", 452.264, 81.87], ["M9", 466.664, 119.87], ["M9", 466.664, 123.87], ["M9", 466.664, 127.87], ["M9", 466.664, 131.87], ["M9", 461.864, 119.87], ["M9", 461.864, 123.87], ["M9", 461.864, 127.87], ["M9", 461.864, 131.87], ["M9", 457.064, 119.87], ["M9", 457.064, 123.87], ["M9", 457.064, 127.87], ["M9", 457.064, 131.87], ["M9", 452.264, 119.87], ["M9", 452.264, 123.87], ["M9", 452.264, 127.87], ["M9", 452.264, 131.87], ["M9", 566.664, 19.87], ["M9", 566.664, 23.87], ["M9", 566.664, 27.87], ["M9", 566.664, 31.87], ["M9", 561.864, 19.87], ["M9", 561.864, 23.87], ["M9", 561.864, 27.87], ["M9", 561.864, 31.87], ["M9", 557.064, 19.87], ["M9", 557.064, 23.87], ["M9", 557.064, 27.87], ["M9", 557.064, 31.87], ["M9", 552.264, 19.87], ["M9", 552.264, 23.87], ["M9", 552.264, 27.87], ["M9", 552.264, 31.87], ["M9", 566.664, 69.87], ["M9", 566.664, 73.87], ["M9", 566.664, 77.87], ["M9", 566.664, 81.87], ["M9", 561.864, 69.87], ["M9", 561.864, 73.87], ["M9", 561.864, 77.87], ["M9", 561.864, 81.87], ["M9", 557.064, 69.87], ["M9", 557.064, 73.87], ["M9", 557.064, 77.87], ["M9", 557.064, 81.87], ["M9", 552.264, 69.87], ["M9", 552.264, 73.87], ["M9", 552.264, 77.87], ["M9", 552.264, 81.87], ["M9", 566.664, 119.87], ["M9", 566.664, 123.87], ["M9", 566.664, 127.87], ["M9", 566.664, 131.87], ["M9", 561.864, 119.87], ["M9", 561.864, 123.87], ["M9", 561.864, 127.87], ["M9", 561.864, 131.87], ["M9", 557.064, 119.87], ["M9", 557.064, 123.87], ["M9", 557.064, 127.87], ["M9", 557.064, 131.87], ["M9", 552.264, 119.87], ["M9", 552.264, 123.87], ["M9", 552.264, 127.87], ["M9", 552.264, 131.87], ["M9", 666.664, 19.87], ["M9", 666.664, 23.87], ["M9", 666.664, 27.87], ["M9", 666.664, 31.87], ["M9", 661.864, 19.87], ["M9", 661.864, 23.87], ["M9", 661.864, 27.87], ["M9", 661.864, 31.87], ["M9", 657.064, 19.87], ["M9", 657.064, 23.87], ["M9", 657.064, 27.87], ["M9", 657.064, 31.87], ["M9", 652.264, 19.87], ["M9", 652.264, 23.87], ["M9", 652.264, 27.87], ["M9", 652.264, 31.87], ["M9", 666.664, 69.87], ["M9", 666.664, 73.87], ["M9", 666.664, 77.87], ["M9", 666.664, 81.87], ["M9", 661.864, 69.87], ["M9", 661.864, 73.87], ["M9", 661.864, 77.87], ["M9", 661.864, 81.87], ["M9", 657.064, 69.87], ["M9", 657.064, 73.87], ["M9", 657.064, 77.87], ["M9", 657.064, 81.87], ["M9", 652.264, 69.87], ["M9", 652.264, 73.87], ["M9", 652.264, 77.87], ["M9", 652.264, 81.87], ["M9", 666.664, 119.87], ["M9", 666.664, 123.87], ["M9", 666.664, 127.87], ["M9", 666.664, 131.87], ["M9", 661.864, 119.87], ["M9", 661.864, 123.87], ["M9", 661.864, 127.87], ["M9", 661.864, 131.87], ["M9", 657.064, 119.87], ["M9", 657.064, 123.87], ["M9", 657.064, 127.87], ["M9", 657.064, 131.87], ["M9", 652.264, 119.87], ["M9", 652.264, 123.87], ["M9", 652.264, 127.87], ["M9", 652.264, 131.87]]

# Hardened tile
[[macro]]
name = "lmx_tile"
lef = "build/lmx_fabric/tile/lmx_tile.lef"
lib = { slow = "build/lmx_fabric/tile/lmx_tile_SS.lib", typical = "build/lmx_fabric/tile/lmx_tile_TT.lib", fast = "build/lmx_fabric/tile/lmx_tile_FF.lib" }
gds = "build/lmx_tile/results/asap7/lmx_tile/eco/6_final.gds"
model = ["rtl/lmx_tile.sv"]

# Port drivers and loads of the chip top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports, a fifth of the core period on the tester side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]

# Scan chains, stitched by the flow after global placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves the chains open and the flow links every scan flop's SI by location"

# Register crossing between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request", "u_ring_target.core_acknowledge", "u_ring_target.core_reset_flag"]
reason = "four-phase request and acknowledge levels, and the core-reset flag, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_address", "u_ring_node.ring_write", "u_ring_node.ring_write_data"]
reason = "held by the ring node from before the request level rises until the acknowledge is seen, and taken by the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_target.core_read_data", "u_ring_target.core_refused"]
reason = "held by the ring target from before the acknowledge level rises until the request falls, and taken by the ring node on the synchronised acknowledge"

# Resets, asserted asynchronously and released through two-flop synchronisers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.reset_out_n"]
reason = "core reset, released on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.reset_out_n"]
reason = "ring reset, released on ring_clk"

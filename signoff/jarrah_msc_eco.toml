# Jarrah-MSC top sign-off, I/O ECO revision
# The ECO starts from the signed-off base layout. The link's pins move to the south edge and
# each link input gains a landing register, the NoC port is budgeted at 625 ps and the link at
# 600 ps, and the clock tree, the slices and the outline stay as they were. Its limits are the
# base's with those port budgets, so that its constraints are held to 625 and 600 ps.
include = ["signoff/jarrah_msc_eco.limits.toml", "signoff/jarrah_msc_top.toml"]
design = "designs/jarrah_msc_eco.json"

[files]
synth = "build/jarrah_msc_eco/synth/jarrah_msc.v"
def = "build/jarrah_msc_eco/final/jarrah_msc.def"
gds = "build/jarrah_msc_eco/final/jarrah_msc.gds"

[frozen]
start = "build/jarrah_msc/final/jarrah_msc.def"
keep = ["ports", "clock_tree", "outline"]
reason = "the I/O ECO revision adds no port, keeps the die and core, and hangs its landing registers on the base's clock leaves without touching a clock buffer or gate"
# The patch's new sinks of the tree: the 520 landing registers on existing ungated leaves, and
# the transmit write flag, which leaves the transmit gate for an ungated leaf so that its
# output comes straight from a flop with a reset.
except = ["u_link.rx_valid_landed*", "u_link.rx_tag_landed*", "u_link.rx_data_landed*",
          "u_link.tx_credit_landed*", "u_link.tx_write*"]

[[mode]]
name = "func"
sdc = ["constraints/jarrah_msc_eco.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jarrah_msc_eco.sdc"]
vars = { MODE = "shift" }

include = "signoff/lanai_dbf.limits.toml"

[vars]
variant = "base"
result = "build/standin/lanai_dbf.def"

[files]
def = "$result"

[frozen]
start = "build/flow/results/asap7/lanai_dbf/$variant/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [@NETS@]
reason = "the stand-in edit drives one register file net again through two spare inverters of one group: the listed nets are that net, the two new nets from its driver through the inverters, and the group's tie net, which loses the inverters' inputs; every other wire and via of M1 to M9, every cell, pin and the clock tree stay as the base left them, and the logic differs only by the inverter pair"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

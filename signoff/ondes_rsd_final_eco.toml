# Sign-off configuration of Ondes-RSD, final revision of release 1.1: the D8 fix brought into
# the final revision's routed layout of release 1.0 by a functional ECO
include = ["signoff/ondes_rsd.limits.toml", "signoff/ondes_rsd_common.toml", "signoff/ondes_rsd_modes.toml"]
name = "ondes_rsd-final_eco"
design = "designs/ondes_rsd_final_eco.json"
patience = 2

[vars]
variant = "final_eco"

# The patch keeps the placement, clock tree, pins and outline of the release 1.0 layout
[frozen]
start = "build/flow/results/ihp-sg13g2/ondes_rsd/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The patch removes the old cones' gates that nothing reads any more (their list comes from
# make eco-except VARIANT=final_eco, which reads the patch report).
except = [
  "_61340_", "_61341_", "_61343_", "_61347_", "_61348_", "_61349_", "_61350_", "_61523_",
  "_61524_", "_61525_", "_61526_", "_61527_", "_61528_", "_61529_", "_61530_", "_61531_",
  "_61532_", "_61533_", "_61565_", "_61566_", "_61567_", "_61568_", "_61571_", "_61572_",
  "_61573_", "_61574_", "_61575_", "_61577_", "_61578_", "_61579_", "_61581_", "_61582_",
  "_61583_", "_61584_", "_61586_", "_61587_", "_61588_", "_61589_", "_61590_", "_61591_",
  "_61592_", "_61593_", "_61594_", "_61595_", "_61596_", "_61597_", "_61598_", "_61599_",
  "_61600_", "_61601_", "_61602_", "_61603_", "_61604_", "_61605_", "_61606_", "_61607_",
  "_61608_", "_61609_", "_61610_", "_61611_", "_61612_", "_61613_", "_61615_", "_61616_",
  "_61617_", "_61618_", "_61619_", "_61620_", "_61621_", "_61622_", "_61623_", "_61624_",
  "_61625_", "_61626_", "_61627_", "_61628_", "_61629_", "_61630_", "_61632_", "_61633_",
  "_61634_", "_67622_", "_67623_", "_67625_", "_67626_", "_67627_", "_67633_", "_67634_",
  "_67635_", "_67636_", "_67637_", "_67638_", "_67640_", "_67641_", "_67642_", "_67643_",
  "_67644_", "_67645_", "_67646_", "_67647_", "_67651_", "_67655_", "_67656_", "_67657_",
  "_67658_", "_67659_", "_67661_", "_67662_", "_67663_", "_67664_", "_67669_", "_67670_",
  "_67671_", "_67672_", "_67673_", "_67675_", "_67676_", "_67677_", "_67678_", "_67679_",
  "_67680_", "_67685_", "_67686_", "_67687_", "_67688_", "_67689_", "_67690_", "_67691_",
  "_67692_", "_67693_", "_67694_", "_67695_", "_67696_", "_67697_", "_67701_", "_67702_",
  "_67703_", "_67704_", "_67705_", "_67706_", "_67707_", "_67708_", "_67709_", "_67710_",
  "_67711_", "_67712_", "_67713_", "_67717_", "_67718_", "_67719_", "_67720_", "_67721_",
  "_67722_", "_67723_", "_67724_", "_67725_", "_67726_", "_67727_", "_67728_", "_67729_",
  "_67730_", "_67731_", "_67732_", "_67735_", "_67736_", "_67737_", "_67738_", "_67739_",
  "_67741_", "_70050_", "_70051_", "_70053_", "_70055_", "_70057_", "_70058_", "_70059_",
  "_70060_", "_70061_", "_70062_", "_74021_", "_74418_", "rebuffer10410", "rebuffer12018", "rebuffer18803",
  "rebuffer19859", "rebuffer19860"
]
reason = "a functional ECO on the signed-off final revision, in which the changed registers take new cones and the gates that only the old cones used are removed"

# Activity for power and drop: the testbench's sustained workload
[power]
workload = "test=workload,revision=final_eco"

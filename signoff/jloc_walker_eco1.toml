# Walker partition, release 1.1: the miss-limit ECO on the release 1.0 routed database
include = "signoff/jloc_walker.limits.toml"
design = "designs/jloc_walker_eco1.json"

# Equivalence is with the patched RTL's synthesis, which the ECO copies its cones from.
[files]
synth = "build/eco1/jloc_walker/synth.v"
def = "build/eco1/jloc_walker/jloc_walker.def"
gds = "build/eco1/jloc_walker/jloc_walker.gds"

[[mode]]
name = "func"
sdc = ["constraints/jloc_walker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jloc_walker.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jloc_walker.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the walker's own port budgets, as derived in Walker port budgets
[[timing.port]]
name = "walk_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The resets come already synchronized from the top, each in its own clock's
# domain, and the epoch comes from a core register of the top.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "epoch"
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports meet one register outside shift and take the core budget there.
# In shift both clocks run at 10 ns and the tester takes half a period.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# clock-domain crossings, all inside the walker's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_node.snapshot_request", "u_node.snapshot_ack"]
reason = "each side of the snapshot handshake toggles its flag, and the other side reads it through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.status_core"]
reason = "core status bits are levels, registered on the ungated core clock and read by the ring through a two-flop synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["u_node.snapshot"]
to = ["u_node.u_stage.out_data"]
reason = "snapshot registers hold still while the synchronized acknowledge says the snapshot is ready, and the ring reads them only then"

[[crossing]]
scheme = "static"
from = ["u_node.index_base", "u_node.dollar_row", "u_node.miss_limit"]
to = ["u_control.index_base_q", "u_control.dollar_row_q", "u_control.miss_limit_q"]
reason = "configuration is written over the ring while the engine is off and the core copies it at the rise of walk_enable, which comes from the top through the enable synchronizer and its engine states many cycles after the write"

# activity for power and IR from the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The ECO keeps the released outline, pins and the place of every released cell. Fill is
# taken out for the new cells and placed again, and dead gates of the old cones are swept.
[frozen]
start = "build/jloc_walker/jloc_walker.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
# swept and moved cells, written by scripts/eco_frozen_except.py from the ECO's reports
  "_20784_", "_20796_", "_20798_", "_20843_", "_20853_", "_20856_", "_20857_", "_20858_",
  "_20860_", "_22266_", "_23342_", "_23683_", "_23684_", "_23685_", "_23687_", "_23688_",
  "_23695_", "_23696_", "_23697_", "_23705_", "_23715_", "_23716_", "_23717_", "_23718_",
  "_23719_", "_23734_", "_23735_", "_23736_", "_23737_", "_23738_", "_23739_", "_23740_",
  "_23745_", "_23746_", "_23747_", "_23749_", "_23750_", "_23759_", "_23760_", "_23761_",
  "_23763_", "_23764_", "_23765_", "_23766_", "_23767_", "_23768_", "_23769_", "_23770_",
  "_23782_", "_23783_", "_23784_", "_23785_", "_23786_", "_23787_", "_23789_", "_23790_",
  "_23798_", "_23799_", "_23800_", "_23801_", "_23802_", "_23808_", "_23809_", "_23810_",
  "_23811_", "_23812_", "_23818_", "_23819_", "_23820_", "_23821_", "_23822_", "_23823_",
  "_23829_", "_23830_", "_23831_", "_23832_", "_23836_", "_23837_", "_23838_", "_23839_",
  "_23840_", "_23846_", "_23847_", "_23848_", "_23849_", "_23850_", "_23855_", "_23856_",
  "_23857_", "_23858_", "_23859_", "_23862_", "_23863_", "_23864_", "_23865_", "_23866_",
  "_23867_", "_23872_", "_23873_", "_23874_", "_23875_", "_23876_", "_23879_", "_23880_",
  "_23881_", "_23882_", "_23885_", "_23886_", "_23887_", "_23888_", "_23889_", "_23895_",
  "_23896_", "_23897_", "_23898_", "_23901_", "_23902_", "_23903_", "_23904_", "_23905_",
  "_23909_", "_23910_", "_23911_", "_23912_", "_23915_", "_23916_", "_23917_", "_23918_",
  "_23923_", "_23924_", "_23925_", "_23926_", "_23929_", "_23930_", "_23931_", "_23932_",
  "_23937_", "_23938_", "_23939_", "_23940_", "_23944_", "_23945_", "_23947_", "_23949_",
  "_23950_", "_23951_", "_23952_", "_24326_", "_26704_", "_26800_", "_26801_", "_26803_",
  "_26804_", "_26805_", "_26809_", "_26810_", "_26812_", "_26813_", "_26814_", "_26819_",
  "_26820_", "_26821_", "_26822_", "_26823_", "_26826_", "_26827_", "_26828_", "_26832_",
  "_26833_", "_26834_", "_26835_", "_26839_", "_26840_", "_26841_", "_26842_", "_26846_",
  "_26847_", "_26849_", "_26850_", "_26851_", "_26852_", "_26853_", "_26854_", "_26858_",
  "_26859_", "_26860_", "_26861_", "_26862_", "_26863_", "_26864_", "_26865_", "_26869_",
  "_26870_", "_26871_", "_26874_", "_26875_", "_26876_", "_26880_", "_26881_", "_26882_",
  "_26883_", "_26884_", "_26885_", "_26886_", "_26887_", "_26888_", "_26889_", "_26893_",
  "_26894_", "_26895_", "_26896_", "_26899_", "_26900_", "_26902_", "_26903_", "_26904_",
  "_26908_", "_26909_", "_26910_", "_26911_", "_26912_", "_26913_", "_26914_", "_26915_",
  "_26916_", "_26917_", "_26920_", "_26921_", "_26922_", "_26923_", "_26927_", "_26928_",
  "_26929_", "_26930_", "_26931_", "_26932_", "_26933_", "_26934_", "_26938_", "_26940_",
  "_26941_", "_26942_", "_26943_", "_26944_", "_26945_", "_26946_", "_26950_", "_26951_",
  "_26952_", "_26953_", "_26957_", "_26958_", "_26959_", "_26960_", "_26961_", "_26962_",
  "_26963_", "_26964_", "_26968_", "_26969_", "_26970_", "_26971_", "_26972_", "_26976_",
  "_26977_", "_26978_", "_26979_", "_26980_", "_26981_", "_26982_", "_26986_", "_26987_",
  "_26988_", "_26989_", "_26993_", "_26994_", "_26995_", "_26996_", "_27000_", "_27001_",
  "_27002_", "_27003_", "_27004_", "_27005_", "_27006_", "_27007_", "_27011_", "_27012_",
  "_27013_", "_27014_", "_27015_", "_27016_", "_27017_", "_27944_", "_28048_", "_28049_",
  "_28050_", "_28051_", "_28055_", "_28056_", "_28057_", "_28058_", "_28060_", "_28061_",
  "_28062_", "_28063_", "_28064_", "_28068_", "_28069_", "_28070_", "_28071_", "_28072_",
  "_28073_", "_28074_", "_28075_", "_28076_", "_28077_", "_28078_", "_28079_", "_28081_",
  "_28082_", "_28083_", "_28084_", "_28085_", "_28086_", "_28087_", "_28088_", "_28089_",
  "_28090_", "_28091_", "_28093_", "_28094_", "_28095_", "_28096_", "_28097_", "_28098_",
  "_28099_", "_28100_", "_28101_", "_28102_", "_28103_", "_28104_", "_28105_", "_28106_",
  "_28107_", "_28108_", "_28109_", "_28110_", "_28111_", "_28447_", "_28448_", "_28449_",
  "_28450_", "_28451_", "_28452_", "_28453_", "_28457_", "_28459_", "_28465_", "_28466_",
  "_28481_", "_28495_", "_28498_", "_28499_", "_28503_", "_28506_", "_28508_", "_28509_",
  "_28510_", "_28525_", "_28526_", "_28527_", "_28542_", "_28553_", "_28556_", "_28557_",
  "_28572_", "_28587_", "_28588_", "_28589_", "_28590_", "_28591_", "_28606_", "_28621_",
  "_28622_", "_28637_", "_28652_", "_28653_", "_28654_", "_28655_", "_28656_", "_28657_",
  "_28713_", "_28714_", "_28715_", "_28716_", "_28717_", "_28719_", "_28721_", "_28722_",
  "_28723_", "_28724_", "_28725_", "_28726_", "_28727_", "_28728_", "_28731_", "_28732_",
  "_32048_", "_32049_", "_32052_", "_32053_", "_32061_", "_32062_", "_32064_", "_32065_",
  "_32066_", "_32069_", "_32070_", "_32071_", "_32075_", "_32076_", "_32079_", "_32080_",
  "_32081_", "_32089_", "_32090_", "_32091_", "_32099_", "_32100_", "_32101_", "_33652_",
  "_33653_", "_33654_", "_33657_", "_33661_", "_33662_", "_33663_", "_33664_", "_33665_",
  "_33666_", "_33668_", "_33670_", "_33671_", "_33672_", "_33673_", "_33674_", "_33675_",
  "_33676_", "_33680_", "_33681_", "_33682_", "_33688_", "_33689_", "_33690_", "_33691_",
  "_33692_", "_33693_", "_33694_", "_33695_", "_33696_", "_33701_", "_33702_", "_33703_",
  "_33704_", "_33705_", "_33706_", "_33708_", "_33709_", "_33710_", "_33713_", "_33714_",
  "_33715_", "_33716_", "_33720_", "_33721_", "_33722_", "_33728_", "_33729_", "_33730_",
  "_33731_", "_33732_", "_33733_", "_33734_", "_33735_", "_33736_", "_33741_", "_33744_",
  "_33745_", "_33746_", "_33747_", "_33748_", "_33753_", "_33754_", "_33755_", "_33756_",
  "_33760_", "_33761_", "_33762_", "_33763_", "_33766_", "_33767_", "_33771_", "_33772_",
  "_33773_", "_33774_", "_33775_", "_33776_", "_33777_", "_33778_", "_33779_", "_33780_",
  "_33781_", "_33782_", "_33786_", "_33789_", "_33790_", "_33791_", "_33792_", "_33793_",
  "_33794_", "_33800_", "_33801_", "_33802_", "_33803_", "_33805_", "_33808_", "_33809_",
  "_33810_", "_33813_", "_33814_", "_33815_", "_33816_", "_33817_", "_33818_", "_33821_",
  "_33825_", "_33826_", "_33827_", "_33828_", "_33829_", "_33830_", "_33832_", "_33833_",
  "_33834_", "_33836_", "_33837_", "_33838_", "_33839_", "_33840_", "_33844_", "_33845_",
  "_33846_", "_33852_", "_33853_", "_33854_", "_33857_", "_33858_", "_33859_", "_33860_",
  "_33861_", "_33862_", "_33866_", "_33869_", "_33870_", "_33871_", "_33872_", "_33873_",
  "_33874_", "_33879_", "_33880_", "_33881_", "_33884_", "_33885_", "_33886_", "_33892_",
  "_33893_", "_33894_", "_33897_", "_33898_", "_33899_", "_33900_", "_33901_", "_33902_",
  "_33906_", "_33909_", "_33910_", "_33911_", "_33912_", "_33913_", "_33914_", "_33922_",
  "_33923_", "_33924_", "_33927_", "_33928_", "_33929_", "_33932_", "_33933_", "_33934_",
  "_33935_", "_33936_", "_33937_", "_33938_", "_33939_", "_33940_", "_33944_", "_33947_",
  "_33948_", "_33949_", "_33950_", "_33951_", "_33952_", "_33960_", "_33961_", "_33962_",
  "_33968_", "_33969_", "_33970_", "_33974_", "_33975_", "_33976_", "_33979_", "_33980_",
  "_33981_", "_33982_", "_33983_", "_33984_", "_33987_", "_33991_", "_33992_", "_33993_",
  "_33994_", "_33995_", "_33996_", "_33998_", "_33999_", "_34000_", "_34002_", "_34003_",
  "_34004_", "_34005_", "_34006_", "_34008_", "_34009_", "_34010_", "_34011_", "_34014_",
  "_34017_", "_34018_", "_34019_", "_34022_", "_34023_", "_34024_", "_34025_", "_34026_",
  "_34027_", "_34028_", "_34029_", "_34030_", "_34031_", "_34032_", "_34040_", "_34041_",
  "_34042_", "_34043_", "_34044_", "_34045_", "_34048_", "_34051_", "_34052_", "_34053_",
  "_34057_", "_34058_", "_34059_", "_34062_", "_34063_", "_34064_", "_34065_", "_34066_",
  "_34067_", "_34068_", "_34069_", "_34070_", "_34071_", "_34072_", "_34080_", "_34081_",
  "_34082_", "_34083_", "_34084_", "_34085_", "_34091_", "_34092_", "_34093_", "_34094_",
  "_34099_", "_34100_", "_34101_", "_34104_", "_34105_", "_34106_", "_34107_", "_34108_",
  "_34109_", "_34110_", "_34111_", "_34112_", "_34113_", "_34114_", "_34122_", "_34123_",
  "_34124_", "_34125_", "_34126_", "_34127_", "_34133_", "_34134_", "_34135_", "_34136_",
  "_34138_", "_34141_", "_34142_", "_34143_", "_34146_", "_34147_", "_34148_", "_34149_",
  "_34150_", "_34151_", "_34156_", "_34157_", "_34158_", "_34159_", "_34160_", "_34161_",
  "_34169_", "_34170_", "_34171_", "_34174_", "_34175_", "_34176_", "_34181_", "_34182_",
  "_34183_", "_34186_", "_34187_", "_34188_", "_34189_", "_34190_", "_34191_", "_34197_",
  "_34198_", "_34199_", "_34200_", "_34201_", "_34202_", "_34205_", "_34206_", "_34209_",
  "_34210_", "_34211_", "_34212_", "_34216_", "_34217_", "_34218_", "_34221_", "_34224_",
  "_34225_", "_34226_", "_34229_", "_34230_", "_34231_", "_34232_", "_34233_", "_34234_",
  "_34237_", "_34238_", "_34239_", "_34240_", "_34241_", "_34242_", "_34243_", "_34244_",
  "_34246_", "_34247_", "_34248_", "_34250_", "_34251_", "_34252_", "_34253_", "_34254_",
  "_34258_", "_34259_", "_34260_", "_34263_", "_34266_", "_34267_", "_34268_", "_34269_",
  "_34270_", "_34271_", "_34272_", "_34273_", "_34274_", "_34277_", "_34281_", "_34282_",
  "_34283_", "_34284_", "_34285_", "_34286_", "_34289_", "_34290_", "_34291_", "_34292_",
  "_34296_", "_34297_", "_34298_", "_34304_", "_34305_", "_34306_", "_34307_", "_34308_",
  "_34309_", "_34310_", "_34311_", "_34312_", "_34317_", "_34318_", "_34319_", "_34320_",
  "_34321_", "_34322_", "_34323_", "_34325_", "_34326_", "_34327_", "_34330_", "_34331_",
  "_34332_", "_34333_", "_34335_", "_34336_", "_34337_", "_34343_", "_34344_", "_34345_",
  "_34348_", "_34349_", "_34350_", "_34351_", "_34352_", "_34353_", "_34354_", "_34356_",
  "_34361_", "_34362_", "_34363_", "_34364_", "_34365_", "_34373_", "_34374_", "_34375_",
  "_34380_", "_34381_", "_34382_", "_34385_", "_34386_", "_34387_", "_34391_", "_34392_",
  "_34393_", "_34394_", "_34395_", "_34396_", "_34400_", "_34402_", "_34403_", "_34404_",
  "_34405_", "_34406_", "_34407_", "_34408_", "_34410_", "_34411_", "_34412_", "_34415_",
  "_34416_", "_34417_", "_34419_", "_34420_", "_34421_", "_34422_", "_34425_", "_34428_",
  "_34429_", "_34430_", "_34431_", "_34432_", "_34433_", "_34434_", "_34435_", "_34436_",
  "_34440_", "_34443_", "_34444_", "_34445_", "_34446_", "_34447_", "_34448_", "_34450_",
  "_34451_", "_34452_", "_34455_", "_34456_", "_34457_", "_34458_", "_34462_", "_34463_",
  "_34464_", "_34470_", "_34471_", "_34472_", "_34473_", "_34474_", "_34475_", "_34476_",
  "_34477_", "_34478_", "_34482_", "_34484_", "_34485_", "_34486_", "_34487_", "_34488_",
  "_34489_", "_34490_", "_34492_", "_34493_", "_34494_", "_34497_", "_34498_", "_34499_",
  "_34500_", "_34504_", "_34505_", "_34506_", "_34512_", "_34513_", "_34514_", "_34515_",
  "_34516_", "_34517_", "_34518_", "_34519_", "_34520_", "_34524_", "_34525_", "_34526_",
  "_34527_", "_34529_", "_34530_", "_34531_", "_34533_", "_34534_", "_34535_", "_34538_",
  "_34539_", "_34540_", "_34541_", "_34545_", "_34546_", "_34547_", "_34553_", "_34554_",
  "_34555_", "_34556_", "_34557_", "_34558_", "_34559_", "_34560_", "_34561_", "_34562_",
  "_34565_", "_34566_", "_34567_", "_34568_", "_34569_", "_34570_", "_34571_", "_34572_",
  "_34575_", "_34576_", "_34579_", "_34580_", "_34581_", "_34582_", "_34586_", "_34587_",
  "_34588_", "_34591_", "_34594_", "_34595_", "_34598_", "_34599_", "_34600_", "_34601_",
  "_34602_", "_34603_", "_34605_", "_34606_", "_34608_", "_34609_", "_34610_", "_34613_",
  "_34614_", "_34615_", "_34616_", "_34617_", "_34621_", "_34622_", "_34625_", "_34626_",
  "_34627_", "hold5471", "hold6150", "hold6295", "input1606", "rebuffer1053", "rebuffer1133", "rebuffer181",
  "rebuffer295", "rebuffer300", "rebuffer301", "rebuffer303", "rebuffer594", "rebuffer595", "rebuffer596", "rebuffer599",
  "rebuffer600", "rebuffer679", "rebuffer695", "rebuffer709", "rebuffer714", "rebuffer715", "u_mshr.park_line_match_q$_DFF_P_", "u_mshr.state_q\\[8\\]\\[0\\]$_SDFFE_PP0P_",
  "u_pipe.w5_park_entry_q\\[1\\]$_DFFE_PP_",
# end of swept and moved cells
]
reason = "the listed cells are gates of the old cones that the patch left without a load and swept, and released cells that timing repair sized up and that no longer fit their place"

# ECO size, set before the ECO's first run from the patch's synthesized cones: 1,331 cells
# copied or added, 1,041 gates of the old cones swept, and timing repair's buffers and sizes on
# top (make eco1-walker)
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 1100

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 4000

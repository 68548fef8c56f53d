include = "signoff/gunnel_fec.limits.toml"
design = "designs/gunnel_fec_eco.json"
patience = 3

[files]
synth = "build/eco/synth/gunnel_fec.v"
def = "build/eco/final/gunnel_fec.def"
gds = "build/eco/final/gunnel_fec.gds"

# release 1.1 is an ECO on the routed top of release 1.0: only the cells of the patch may differ from it
[frozen]
start = "build/gunnel_fec/final/gunnel_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """the counter clear adds the sixteen clear_pending flops, which hang on a leaf of the hclk tree, and the logic of \
the new functions; the logic it replaces in the counter adders and the register read path is removed, and no other \
cell moves"""
except = [
  # new flops on the hclk tree
  "u_status_sync.clear_pending*",
  # cells of the old counter adders and read path that drive nothing once the patch is in, as the patch
  # engine lists them in build/eco/patch/report.txt
  "_22978_", "_22979_", "_22983_", "_22985_", "_22986_", "_22987_", "_22988_", "_22989_",
  "_22998_", "_22999_", "_23000_", "_23001_", "_23002_", "_23003_", "_23004_", "_23005_",
  "_23006_", "_23007_", "_23008_", "_23009_", "_23010_", "_23011_", "_23012_", "_23013_",
  "_23014_", "_23015_", "_23016_", "_23017_", "_23018_", "_23019_", "_23020_", "_23021_",
  "_23022_", "_23023_", "_23024_", "_23025_", "_23026_", "_23027_", "_23028_", "_23029_",
  "_23030_", "_23031_", "_23032_", "_23035_", "_23036_", "_23037_", "_23040_", "_23041_",
  "_23042_", "_23043_", "_23044_", "_23045_", "_23046_", "_23047_", "_23048_", "_23049_",
  "_23050_", "_23051_", "_23052_", "_23053_", "_23054_", "_23055_", "_23056_", "_23057_",
  "_23058_", "_23059_", "_23060_", "_23061_", "_23062_", "_23063_", "_23064_", "_23065_",
  "_23066_", "_23067_", "_23068_", "_23069_", "_23070_", "_23071_", "_23072_", "_23073_",
  "_23074_", "_23075_", "_23076_", "_23077_", "_23078_", "_23079_", "_23080_", "_23081_",
  "_23082_", "_23083_", "_23084_", "_23085_", "_23086_", "_23087_", "_23088_", "_23089_",
  "_23090_", "_23091_", "_23092_", "_23093_", "_23094_", "_23095_", "_23096_", "_23097_",
  "_23098_", "_23099_", "_23100_", "_23101_", "_23102_", "_23103_", "_23104_", "_23105_",
  "_23106_", "_23107_", "_23108_", "_23109_", "_23110_", "_23111_", "_23112_", "_23113_",
  "_23114_", "_23115_", "_23116_", "_23117_", "_23118_", "_23119_", "_23120_", "_23121_",
  "_23122_", "_23123_", "_23124_", "_23125_", "_23126_", "_23127_", "_23128_", "_23129_",
  "_23130_", "_23131_", "_23132_", "_23133_", "_23134_", "_23135_", "_23136_", "_23137_",
  "_23138_", "_23139_", "_23140_", "_23141_", "_23142_", "_23143_", "_23144_", "_23145_",
  "_23146_", "_23147_", "_23148_", "_23149_", "_23150_", "_23151_", "_23152_", "_23153_",
  "_23154_", "_23155_", "_23156_", "_23157_", "_23158_", "_23159_", "_23160_", "_23161_",
  "_23162_", "_23163_", "_23164_", "_23165_", "_23166_", "_23167_", "_23168_", "_23169_",
  "_23170_", "_23171_", "_23172_", "_23173_", "_23174_", "_23175_", "_23176_", "_23177_",
  "_23178_", "_23179_", "_23180_", "_23181_", "_23182_", "_23183_", "_23184_", "_23185_",
  "_23186_", "_23187_", "_23188_", "_23189_", "_23190_", "_23191_", "_23192_", "_23193_",
  "_23194_", "_23195_", "_23196_", "_23197_", "_23198_", "_23199_", "_23200_", "_23201_",
  "_23202_", "_23203_", "_23204_", "_23205_", "_23206_", "_23207_", "_23208_", "_23209_",
  "_23210_", "_23211_", "_23212_", "_23213_", "_23214_", "_23215_", "_23216_", "_23217_",
  "_23218_", "_23219_", "_23220_", "_23221_", "_23222_", "_23223_", "_23224_", "_23225_",
  "_23226_", "_23227_", "_23228_", "_23231_", "_23240_", "_23241_", "_23242_", "_23243_",
  "_23244_", "_23245_", "_23246_", "_23247_", "_23248_", "_23249_", "_23250_", "_23251_",
  "_23252_", "_23253_", "_23254_", "_23255_", "_23256_", "_23257_", "_23258_", "_23259_",
  "_23260_", "_23261_", "_23262_", "_23263_", "_23264_", "_23265_", "_23266_", "_23267_",
  "_23268_", "_23269_", "_23270_", "_23275_", "_23276_", "_23277_", "_23278_", "_23279_",
  "_23280_", "_23281_", "_23282_", "_23283_", "_23284_", "_23285_", "_23286_", "_23287_",
  "_23288_", "_23289_", "_23290_", "_23291_", "_23292_", "_23293_", "_23294_", "_23295_",
  "_23296_", "_23300_", "_23301_", "_23303_", "_23304_", "_23305_", "_23306_", "_23307_",
  "_23308_", "_23309_", "_23310_", "_23311_", "_23312_", "_23313_", "_23314_", "_23315_",
  "_23316_", "_23317_", "_23318_", "_23319_", "_23320_", "_23321_", "_23322_", "_23323_",
  "_23324_", "_23325_", "_23326_", "_23328_", "_23329_", "_23330_", "_23331_", "_23332_",
  "_23333_", "_23335_", "_23336_", "_23337_", "_23338_", "_23339_", "_23340_", "_23341_",
  "_23342_", "_23343_", "_23344_", "_23345_", "_23346_", "_23347_", "_23348_", "_23349_",
  "_23350_", "_23351_", "_23352_", "_23353_", "_23354_", "_23355_", "_23356_", "_23368_",
  "_23369_", "_23370_", "_23371_", "_23372_", "_23373_", "_23374_", "_23375_", "_23376_",
  "_23377_", "_23378_", "_23379_", "_23380_", "_23381_", "_23382_", "_23383_", "_23384_",
  "_23385_", "_23386_", "_23387_", "_23388_", "_23389_", "_23390_", "_23391_", "_23392_",
  "_23393_", "_23394_", "_23395_", "_23396_", "_23397_", "_23398_", "_23399_", "_23400_",
  "_23401_", "_23402_", "_23403_", "_23404_", "_23405_", "_23406_", "_23407_", "_23408_",
  "_23409_", "_23410_", "_23411_", "_23412_", "_23413_", "_23414_", "_23415_", "_23416_",
  "_23417_", "_23418_", "_23419_", "_23420_", "_23421_", "_23422_", "_23423_", "_23424_",
  "_23425_", "_23426_", "_23427_", "_23428_", "_23429_", "_23430_", "_23431_", "_23432_",
  "_23433_", "_23434_", "_23435_", "_23436_", "_23437_", "_23438_", "_23439_", "_23440_",
  "_23441_", "_23442_", "_23443_", "_23444_", "_23445_", "_23446_", "_23447_", "_23448_",
  "_23449_", "_23450_", "_23451_", "_23452_", "_23453_", "_23454_", "_23455_", "_23456_",
  "_23457_", "_23458_", "_23459_", "_23460_", "_23461_", "_23462_", "_23463_", "_23464_",
  "_23465_", "_23466_", "_23469_", "_23472_", "_23473_", "_23474_", "_23475_", "_23476_",
  "_23477_", "_23478_", "_23479_", "_23480_", "_23481_", "_23482_", "_23483_", "_23484_",
  "_23485_", "_23486_", "_23487_", "_23488_", "_23489_", "_23490_", "_23491_", "_23492_",
  "_23493_", "_23494_", "_23495_", "_23496_", "_23497_", "_23498_", "_23499_", "_23500_",
  "_23501_", "_23502_", "_23503_", "_23504_", "_23505_", "_23506_", "_23507_", "_23508_",
  "_23509_", "_23510_", "_23511_", "_23512_", "_23513_", "_23518_", "_23519_", "_23520_",
  "_23521_", "_23522_", "_23523_", "_23524_", "_23525_", "_23526_", "_23527_", "_23528_",
  "_23529_", "_23530_", "_23531_", "_23532_", "_23533_", "_23534_", "_23535_", "_23536_",
  "_23537_", "_23538_", "_23539_", "_23540_", "_23541_", "_23542_", "_23543_", "_23544_",
  "_23545_", "_23546_", "_23547_", "_23549_", "_23550_", "_23551_", "_23552_", "_23553_",
  "_23554_", "_23555_", "_23556_", "_23557_", "_23558_", "_23562_", "_23565_", "_23566_",
  "_23567_", "_23568_", "_23569_", "_23570_", "_23571_", "_23572_", "_23573_", "_23574_",
  "_23575_", "_23576_", "_23577_", "_23578_", "_23579_", "_23580_", "_23581_", "_23582_",
  "_23583_", "_23584_", "_23585_", "_23586_", "_23587_", "_23588_", "_23589_", "_23590_",
  "_23591_", "_23592_", "_23593_", "_23594_", "_23595_", "_23597_", "_23598_", "_23599_",
  "_23600_", "_23601_", "_23602_", "_23603_", "_23604_", "_23605_", "_23606_", "_23607_",
  "_23608_", "_23610_", "_23665_", "_23666_", "_23667_", "_23668_", "_23669_", "_23670_",
  "_23671_", "_23672_", "_23673_", "_23674_", "_23675_", "_23676_", "_23677_", "_23678_",
  "_23679_", "_23680_", "_23681_", "_23682_", "_23683_", "_23684_", "_23685_", "_23686_",
  "_23687_", "_23688_", "_23689_", "_23690_", "_23691_", "_23692_", "_23693_", "_23694_",
  "_23695_", "_23696_", "_23697_", "_23698_", "_23699_", "_23700_", "_23701_", "_23702_",
  "_23703_", "_23704_", "_23705_", "_23706_", "_23707_", "_23708_", "_23711_", "_23712_",
  "_23713_", "_23714_", "_23715_", "_23716_", "_23717_", "_23718_", "_23719_", "_23720_",
  "_23721_", "_23722_", "_23723_", "_23724_", "_23725_", "_23726_", "_23727_", "_23728_",
  "_23729_", "_23730_", "_23731_", "_23732_", "_23733_", "_23734_", "_23735_", "_23736_",
  "_23737_", "_23738_", "_23739_", "_23740_", "_23741_", "_23742_", "_23743_", "_23744_",
  "_23745_", "_23746_", "_23747_", "_23748_", "_23749_", "_23750_", "_23751_", "_23752_",
  "_23753_", "_23754_", "_23755_", "_23756_", "_23757_", "_23759_", "_23760_", "_23761_",
  "_23762_", "_23763_", "_23764_", "_23765_", "_23766_", "_23767_", "_23768_", "_23769_",
  "_23770_", "_23771_", "_23772_", "_23773_", "_23774_", "_23775_", "_23776_", "_23777_",
  "_23778_", "_23779_", "_23780_", "_23781_", "_23782_", "_23783_", "_23784_", "_23785_",
  "_23786_", "_23787_", "_23788_", "_23789_", "_23790_", "_23791_", "_23792_", "_23793_",
  "_23794_", "_23795_", "_23796_", "_23797_", "_23798_", "_23799_", "_23800_", "_23801_",
  "_23802_", "_23803_", "_23804_", "_23807_", "_23808_", "_23809_", "_23810_", "_23811_",
  "_23812_", "_23813_", "_23814_", "_23815_", "_23816_", "_23817_", "_23818_", "_23819_",
  "_23820_", "_23821_", "_23822_", "_23823_", "_23824_", "_23825_", "_23826_", "_23827_",
  "_23828_", "_23829_", "_23830_", "_23831_", "_23832_", "_23833_", "_23834_", "_23835_",
  "_23836_", "_23837_", "_23838_", "_23839_", "_23840_", "_23841_", "_23842_", "_23843_",
  "_23844_", "_23845_", "_23846_", "_23847_", "_23848_", "_28484_", "_28655_", "_28827_",
  "_28838_", "_29002_", "_29014_", "_29024_", "_29036_", "_29175_", "_29347_", "_38042_",
  "_38043_", "_38045_", "rebuffer1812", "rebuffer1822", "rebuffer1824", "rebuffer1829", "rebuffer1830", "rebuffer1831",
  "rebuffer1833", "rebuffer1985", "rebuffer3331", "rebuffer3335", "rebuffer3341", "rebuffer3344", "rebuffer3926", "rebuffer4069",
  "rebuffer4076", "rebuffer4657", "rebuffer4659", "rebuffer4660", "rebuffer4983", "rebuffer4988", "rebuffer4989", "remap4817",
  "remap4818", "remap4831", "remap4832", "remap4833", "remap4834", "remap4835", "remap4836", "remap4841",
  "remap4842", "remap4843", "remap4853", "remap4854", "remap4855", "remap4856", "remap4857", "remap4858",
  "remap4859", "remap4860", "remap4861", "remap4862", "remap4863", "remap4864", "remap4865", "remap4866",
  "remap4873", "remap4874", "remap4875", "remap4876", "remap4877", "remap4878", "remap4879", "remap4880",
  "remap4881", "remap4882", "remap4883", "remap4888", "remap4889", "remap4890", "remap4891", "remap4894",
  "remap4901", "remap4902", "remap4903", "remap4904", "remap4906", "remap4907", "remap4909", "remap4922",
  "remap4923", "remap4925",
]

# targets from the patch's size (the engine's report, before placement): what the ECO may touch
[[goal]]
figure = "cells_added"
max = 1600  # the engine adds 1,389 cells; repair of the new logic may add up to about 15% as buffers

[[goal]]
figure = "cells_removed"
max = 850  # the engine removes 834 cells of the old functions that nothing reads after the patch

[[goal]]
figure = "cells_moved"
max = 0  # every cell of the start is locked while the new ones are placed and repaired

[[goal]]
figure = "nets_rerouted"
max = 5000  # 3,318 nets whose pins change, and up to half as many again that the router may move to make way

# modes
[[mode]]
name = "func"
sdc = ["constraints/gunnel_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnel_fec_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# each partition draws its own workload power at the top, so that the top's drop includes the partitions' current
# (15.9 mW from the partition's whole sign-off run on the same workload)
[power]
macro_mw = { fec_quad = 15.9 }

[[macro]]
name = "fec_quad"
lef = "build/fec_quad/abstract/fec_quad.lef"
gds = "build/fec_quad/final/fec_quad.gds"
lib = { slow = "build/fec_quad/abstract/fec_quad_slow.lib", typical = "build/fec_quad/abstract/fec_quad_typical.lib", fast = "build/fec_quad/abstract/fec_quad_fast.lib" }

# core reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input of the core domain, synchronized by two flops in clk"

# ahb reset input
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous reset input of the hclk domain, synchronized by two flops in hclk"

# in the shift mode scan_en is a data input, so each synchronizer's first stage also drives its scan successor
# there, and the raw resets are judged as reaching only the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.stage1"]
modes = ["shift"]
reason = "asynchronous core reset into the first stage of its two-flop synchronizer in clk; in shift the stage also feeds the scan chain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_control.u_ahb_sync.stage1"]
modes = ["shift"]
reason = "asynchronous ahb reset into the first stage of its two-flop synchronizer in hclk; in shift the stage also feeds the scan chain"

# settings and status between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.acknowledge_toggle", "u_settings_sync.request_toggle", "u_settings_sync.settings_loaded", "u_status_sync.acknowledge_toggle", "u_status_sync.request_toggle"]
reason = "toggle handshakes of the settings and status transfers, and the settings-loaded flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_reset"]
reason = "the core reset is shown in the hclk status register through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.hold_enable", "u_settings_sync.hold_qam256"]
to = ["u_settings_sync.cfg_enable", "u_settings_sync.cfg_qam256"]
reason = "the holding register changes only while no transfer is outstanding, and the core loads it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.hold_word", "u_status_sync.hold_channel"]
to = ["u_status_sync.arrived_word", "u_status_sync.arrived_channel"]
reason = "the status holding register is still while a transfer is outstanding, and hclk takes it when the synchronized request toggle changes"

# register map
[[allow]]
what = "constant_output"
names = ["ahb_hrdata"]
reason = "read data bits that no register of the map uses read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata"]
reason = "a transfer is taken on the high bit of ahb_htrans alone (NONSEQ and SEQ), and write data bits that no writable register uses are ignored"

# planted faults in the counter clear, each applied to the patched RTL copy
[[fault]]
patch = "eco/faults/clear_wrong_channel.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_flag_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_reads_not_gated.patch"
fails = "bench"

# scan, swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top's chains are stitched after global placement"

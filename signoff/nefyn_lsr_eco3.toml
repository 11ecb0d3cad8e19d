# nefyn_lsr ECO 3 sign-off configuration
include = ["signoff/nefyn_lsr.limits.toml", "signoff/function.toml", "signoff/nefyn_lsr.common.toml"]
design = "eco/eco3/design.json"
patience = 4

[vars]
layout = "build/eco3/flow/results/ihp-sg13g2/nefyn_lsr/eco"
constraints = "build/eco3/scripts/sdc"

[files]
synth = "build/eco3/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/nefyn_lsr.gds"

# Release 1.2's routed database as the start
# base_layers is left out: the new cells take the sites of fill cells, which a change of
# the base layers must make, as in ECO 2.
[frozen]
start = "build/eco2/flow/results/ihp-sg13g2/nefyn_lsr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The three new registers, then the names of eco3_removed.txt, which the stage writes
except = [
    "u_core.u_sharpness.readouts_odd$_DFFE_PN0P_",
    "u_core.u_sharpness.pair_plus_sharper$_DFFE_PN0N_",
    "u_core.u_sharpness.pair_minus_sharper$_DFFE_PN0N_", "u_core.u_readout._803_",
    "u_core.u_readout._805_", "u_core.u_readout._806_", "u_core.u_readout._807_",
    "u_core.u_readout._808_", "u_core.u_readout._809_", "u_core.u_readout._810_",
    "u_core.u_readout._811_", "u_core.u_readout._812_", "u_core.u_readout._813_",
    "u_core.u_readout._814_", "u_core.u_readout._815_", "u_core.u_readout._816_",
    "u_core.u_readout._817_", "u_core.u_readout._818_", "u_core.u_readout._819_",
    "u_core.u_readout._820_", "u_core.u_readout._821_", "u_core.u_readout._822_",
    "u_core.u_readout._823_", "u_core.u_readout._824_", "u_core.u_readout._825_",
    "u_core.u_readout._826_", "u_core.u_readout._827_", "u_core.u_readout._828_",
    "u_core.u_readout._829_", "u_core.u_readout._830_", "u_core.u_readout._876_",
    "u_core.u_readout._877_", "u_core.u_readout._878_", "u_core.u_readout._879_",
    "u_core.u_readout._880_", "u_core.u_readout.place11984", "u_core.u_readout.place12404",
    "u_core.u_readout.place12405", "u_core.u_readout.place12828", "u_core.u_readout.place12830",
    "u_core.u_readout.place12832", "u_core.u_readout.place12836", "u_core.u_readout.place12838",
    "u_core.u_readout.place12840", "u_core.u_readout.place12842", "u_core.u_readout.place12844",
    "u_core.u_readout.place12846", "u_core.u_readout.place12848", "u_core.u_regs._1655_",
    "u_core.u_regs._1656_", "u_core.u_regs._1661_", "u_core.u_regs._1664_", "u_core.u_regs._1665_",
    "u_core.u_regs._1666_", "u_core.u_regs._1668_", "u_core.u_regs._1669_", "u_core.u_regs._1670_",
    "u_core.u_regs._1671_", "u_core.u_regs._1673_", "u_core.u_regs._1674_", "u_core.u_regs._1675_",
    "u_core.u_regs._1676_", "u_core.u_regs._1678_", "u_core.u_regs._1679_", "u_core.u_regs._1680_",
    "u_core.u_regs._1681_", "u_core.u_regs._1683_", "u_core.u_regs._1685_", "u_core.u_regs._1686_",
    "u_core.u_regs._1687_", "u_core.u_regs._1689_", "u_core.u_regs._1690_", "u_core.u_regs._1691_",
    "u_core.u_regs._1692_", "u_core.u_regs._1694_", "u_core.u_regs._1695_", "u_core.u_regs._1696_",
    "u_core.u_regs._1697_", "u_core.u_regs._1699_", "u_core.u_regs._1700_", "u_core.u_regs._1701_",
    "u_core.u_regs._1702_", "u_core.u_regs._1704_", "u_core.u_regs._1705_", "u_core.u_regs._1706_",
    "u_core.u_regs._1707_", "u_core.u_regs._1709_", "u_core.u_regs._1710_", "u_core.u_regs._1711_",
    "u_core.u_regs._1712_", "u_core.u_regs._1714_", "u_core.u_regs._1715_", "u_core.u_regs._1716_",
    "u_core.u_regs._1717_", "u_core.u_regs._1719_", "u_core.u_regs._1720_", "u_core.u_regs._1721_",
    "u_core.u_regs._1722_", "u_core.u_regs._1724_", "u_core.u_regs._1725_", "u_core.u_regs._1726_",
    "u_core.u_regs._1727_", "u_core.u_regs._1729_", "u_core.u_regs._1730_", "u_core.u_regs._1731_",
    "u_core.u_regs._1732_", "u_core.u_regs._1735_", "u_core.u_regs._1736_", "u_core.u_regs._1737_",
    "u_core.u_regs._1741_", "u_core.u_regs._1742_", "u_core.u_regs._1747_", "u_core.u_regs._1750_",
    "u_core.u_regs._1751_", "u_core.u_regs._1752_", "u_core.u_regs._1754_", "u_core.u_regs._1755_",
    "u_core.u_regs._1756_", "u_core.u_regs._1757_", "u_core.u_regs._1759_", "u_core.u_regs._1760_",
    "u_core.u_regs._1761_", "u_core.u_regs._1762_", "u_core.u_regs._1764_", "u_core.u_regs._1765_",
    "u_core.u_regs._1766_", "u_core.u_regs._1767_", "u_core.u_regs._1769_", "u_core.u_regs._1771_",
    "u_core.u_regs._1772_", "u_core.u_regs._1773_", "u_core.u_regs._1775_", "u_core.u_regs._1776_",
    "u_core.u_regs._1777_", "u_core.u_regs._1778_", "u_core.u_regs._1780_", "u_core.u_regs._1781_",
    "u_core.u_regs._1782_", "u_core.u_regs._1783_", "u_core.u_regs._1785_", "u_core.u_regs._1786_",
    "u_core.u_regs._1787_", "u_core.u_regs._1788_", "u_core.u_regs._1790_", "u_core.u_regs._1791_",
    "u_core.u_regs._1792_", "u_core.u_regs._1793_", "u_core.u_regs._1795_", "u_core.u_regs._1796_",
    "u_core.u_regs._1797_", "u_core.u_regs._1798_", "u_core.u_regs._1800_", "u_core.u_regs._1801_",
    "u_core.u_regs._1802_", "u_core.u_regs._1803_", "u_core.u_regs._1805_", "u_core.u_regs._1806_",
    "u_core.u_regs._1807_", "u_core.u_regs._1808_", "u_core.u_regs._1810_", "u_core.u_regs._1811_",
    "u_core.u_regs._1812_", "u_core.u_regs._1813_", "u_core.u_regs._1815_", "u_core.u_regs._1816_",
    "u_core.u_regs._1817_", "u_core.u_regs._1818_", "u_core.u_regs._1821_", "u_core.u_regs._1822_",
    "u_core.u_regs._1823_", "u_core.u_regs._2336_", "u_core.u_regs._2337_", "u_core.u_regs._2338_",
    "u_core.u_regs._2339_", "u_core.u_regs._2341_", "u_core.u_regs._2342_", "u_core.u_regs._2343_",
    "u_core.u_regs._2344_", "u_core.u_regs.hold14813", "u_core.u_regs.hold14818",
    "u_core.u_regs.hold14825", "u_core.u_regs.hold14849", "u_core.u_regs.hold14852",
    "u_core.u_regs.hold14865", "u_core.u_regs.hold14993", "u_core.u_regs.hold15324",
    "u_core.u_regs.hold15333", "u_core.u_regs.hold15342", "u_core.u_regs.hold15362",
    "u_core.u_regs.hold15377", "u_core.u_regs.hold15383", "u_core.u_regs.hold15415",
    "u_core.u_regs.hold15428", "u_core.u_regs.hold15437", "u_core.u_regs.hold15438",
    "u_core.u_regs.hold15453", "u_core.u_regs.hold15454", "u_core.u_regs.place10538",
    "u_core.u_regs.place10539", "u_core.u_regs.place10540", "u_core.u_regs.place10541",
    "u_core.u_regs.place10546", "u_core.u_regs.place10547", "u_core.u_regs.place10548",
    "u_core.u_regs.place10549", "u_core.u_regs.place10762", "u_core.u_regs.place10763",
    "u_core.u_regs.place10764", "u_core.u_regs.place10765", "u_core.u_regs.place10809",
    "u_core.u_regs.place10810", "u_core.u_regs.place10811", "u_core.u_regs.place10812",
    "u_core.u_sharpness._4363_", "u_core.u_sharpness._4364_", "u_core.u_sharpness._4365_",
    "u_core.u_sharpness._4366_", "u_core.u_sharpness._4367_", "u_core.u_sharpness._4368_",
    "u_core.u_sharpness._4369_", "u_core.u_sharpness._4370_", "u_core.u_sharpness._4371_",
    "u_core.u_sharpness._4372_", "u_core.u_sharpness._4373_", "u_core.u_sharpness._4374_",
    "u_core.u_sharpness._4375_", "u_core.u_sharpness._4376_", "u_core.u_sharpness._4377_",
    "u_core.u_sharpness._4541_", "u_core.u_sharpness._4543_", "u_core.u_sharpness._4544_",
    "u_core.u_sharpness._4545_", "u_core.u_sharpness._4546_", "u_core.u_sharpness._4547_",
    "u_core.u_sharpness._4548_", "u_core.u_sharpness._4549_", "u_core.u_sharpness._4550_",
    "u_core.u_sharpness._4551_", "u_core.u_sharpness._4552_", "u_core.u_sharpness._4553_",
    "u_core.u_sharpness._4554_", "u_core.u_sharpness._4555_", "u_core.u_sharpness._4556_",
    "u_core.u_sharpness._4557_", "u_core.u_sharpness._4558_", "u_core.u_sharpness._4559_",
    "u_core.u_sharpness._4560_", "u_core.u_sharpness._4561_", "u_core.u_sharpness._4562_",
    "u_core.u_sharpness._4563_", "u_core.u_sharpness._4564_", "u_core.u_sharpness._4565_",
    "u_core.u_sharpness._4566_", "u_core.u_sharpness._4567_", "u_core.u_sharpness._4568_",
    "u_core.u_sharpness._4569_", "u_core.u_sharpness._4570_", "u_core.u_sharpness._4571_",
    "u_core.u_sharpness._4572_", "u_core.u_sharpness._4573_", "u_core.u_sharpness._4574_",
    "u_core.u_sharpness._4575_", "u_core.u_sharpness._4576_", "u_core.u_sharpness._4578_",
    "u_core.u_sharpness._4579_", "u_core.u_sharpness._4580_", "u_core.u_sharpness._4581_",
    "u_core.u_sharpness._4582_", "u_core.u_sharpness._4583_", "u_core.u_sharpness._4584_",
    "u_core.u_sharpness._4585_", "u_core.u_sharpness._4586_", "u_core.u_sharpness._4587_",
    "u_core.u_sharpness._4588_", "u_core.u_sharpness._4589_", "u_core.u_sharpness._4590_",
    "u_core.u_sharpness._4591_", "u_core.u_sharpness._4592_", "u_core.u_sharpness._4593_",
    "u_core.u_sharpness._4594_", "u_core.u_sharpness._4595_", "u_core.u_sharpness._4596_",
    "u_core.u_sharpness._4597_", "u_core.u_sharpness._4598_", "u_core.u_sharpness._4599_",
    "u_core.u_sharpness._4600_", "u_core.u_sharpness._4601_", "u_core.u_sharpness._4602_",
    "u_core.u_sharpness._4603_", "u_core.u_sharpness._4604_", "u_core.u_sharpness._4605_",
    "u_core.u_sharpness._4606_", "u_core.u_sharpness._4607_", "u_core.u_sharpness._4608_",
    "u_core.u_sharpness._4609_", "u_core.u_sharpness._4610_", "u_core.u_sharpness._4611_",
    "u_core.u_sharpness._4612_", "u_core.u_sharpness._4613_", "u_core.u_sharpness._4614_",
    "u_core.u_sharpness._4615_", "u_core.u_sharpness._4616_", "u_core.u_sharpness._4617_",
    "u_core.u_sharpness._4618_", "u_core.u_sharpness._4619_", "u_core.u_sharpness._4620_",
    "u_core.u_sharpness._4621_", "u_core.u_sharpness._4622_", "u_core.u_sharpness._4623_",
    "u_core.u_sharpness._4624_", "u_core.u_sharpness._4625_", "u_core.u_sharpness._4626_",
    "u_core.u_sharpness._4627_", "u_core.u_sharpness._4628_", "u_core.u_sharpness._4629_",
    "u_core.u_sharpness._4630_", "u_core.u_sharpness._4631_", "u_core.u_sharpness._4632_",
    "u_core.u_sharpness._4633_", "u_core.u_sharpness._4634_", "u_core.u_sharpness._4635_",
    "u_core.u_sharpness._4637_", "u_core.u_sharpness._4638_", "u_core.u_sharpness._4639_",
    "u_core.u_sharpness._4640_", "u_core.u_sharpness._4641_", "u_core.u_sharpness._4642_",
    "u_core.u_sharpness._4643_", "u_core.u_sharpness._4644_", "u_core.u_sharpness._4645_",
    "u_core.u_sharpness._4646_", "u_core.u_sharpness._4647_", "u_core.u_sharpness._4648_",
    "u_core.u_sharpness._4650_", "u_core.u_sharpness._4651_", "u_core.u_sharpness._4652_",
    "u_core.u_sharpness._4653_", "u_core.u_sharpness._4654_", "u_core.u_sharpness._4655_",
    "u_core.u_sharpness._4656_", "u_core.u_sharpness._4657_", "u_core.u_sharpness._4658_",
    "u_core.u_sharpness._4659_", "u_core.u_sharpness._4660_", "u_core.u_sharpness._4661_",
    "u_core.u_sharpness._4662_", "u_core.u_sharpness._4663_", "u_core.u_sharpness._4664_",
    "u_core.u_sharpness._4665_", "u_core.u_sharpness._4666_", "u_core.u_sharpness._4667_",
    "u_core.u_sharpness._4668_", "u_core.u_sharpness._4669_", "u_core.u_sharpness._4670_",
    "u_core.u_sharpness._4671_", "u_core.u_sharpness._4672_", "u_core.u_sharpness._4673_",
    "u_core.u_sharpness._4674_", "u_core.u_sharpness._4675_", "u_core.u_sharpness._4676_",
    "u_core.u_sharpness._4677_", "u_core.u_sharpness._4678_", "u_core.u_sharpness._4679_",
    "u_core.u_sharpness._4680_", "u_core.u_sharpness._4681_", "u_core.u_sharpness._4682_",
    "u_core.u_sharpness._4683_", "u_core.u_sharpness._4684_", "u_core.u_sharpness._4685_",
    "u_core.u_sharpness._4686_", "u_core.u_sharpness._4687_", "u_core.u_sharpness._4688_",
    "u_core.u_sharpness._4689_", "u_core.u_sharpness._4690_", "u_core.u_sharpness._4720_",
    "u_core.u_sharpness._4721_", "u_core.u_sharpness._4722_", "u_core.u_sharpness._4723_",
    "u_core.u_sharpness._4724_", "u_core.u_sharpness._4725_", "u_core.u_sharpness._4726_",
    "u_core.u_sharpness._4727_", "u_core.u_sharpness._4728_", "u_core.u_sharpness._4729_",
    "u_core.u_sharpness._4730_", "u_core.u_sharpness._4731_", "u_core.u_sharpness._4732_",
    "u_core.u_sharpness._4733_", "u_core.u_sharpness._4734_", "u_core.u_sharpness._4735_",
    "u_core.u_sharpness._4736_", "u_core.u_sharpness._4737_", "u_core.u_sharpness._4738_",
    "u_core.u_sharpness._4739_", "u_core.u_sharpness._4740_", "u_core.u_sharpness._4741_",
    "u_core.u_sharpness._4742_", "u_core.u_sharpness._4743_", "u_core.u_sharpness._4744_",
    "u_core.u_sharpness._4745_", "u_core.u_sharpness._4746_", "u_core.u_sharpness._4747_",
    "u_core.u_sharpness._4748_", "u_core.u_sharpness._4749_", "u_core.u_sharpness._4750_",
    "u_core.u_sharpness._4751_", "u_core.u_sharpness._4752_", "u_core.u_sharpness._4753_",
    "u_core.u_sharpness._4754_", "u_core.u_sharpness._4755_", "u_core.u_sharpness._4756_",
    "u_core.u_sharpness._4757_", "u_core.u_sharpness._4758_", "u_core.u_sharpness._4759_",
    "u_core.u_sharpness._4760_", "u_core.u_sharpness._4761_", "u_core.u_sharpness._4762_",
    "u_core.u_sharpness._4763_", "u_core.u_sharpness._4764_", "u_core.u_sharpness._4765_",
    "u_core.u_sharpness._4766_", "u_core.u_sharpness._4767_", "u_core.u_sharpness._4768_",
    "u_core.u_sharpness._4769_", "u_core.u_sharpness._4770_", "u_core.u_sharpness._4771_",
    "u_core.u_sharpness._4772_", "u_core.u_sharpness._4773_", "u_core.u_sharpness._4774_",
    "u_core.u_sharpness._4775_", "u_core.u_sharpness._4776_", "u_core.u_sharpness._4777_",
    "u_core.u_sharpness._4778_", "u_core.u_sharpness._4779_", "u_core.u_sharpness._4780_",
    "u_core.u_sharpness._4781_", "u_core.u_sharpness._4782_", "u_core.u_sharpness._4783_",
    "u_core.u_sharpness._4784_", "u_core.u_sharpness._4785_", "u_core.u_sharpness._4786_",
    "u_core.u_sharpness._4787_", "u_core.u_sharpness._4788_", "u_core.u_sharpness._4789_",
    "u_core.u_sharpness._4790_", "u_core.u_sharpness._4791_", "u_core.u_sharpness._4792_",
    "u_core.u_sharpness._4793_", "u_core.u_sharpness._4794_", "u_core.u_sharpness._4795_",
    "u_core.u_sharpness._4796_", "u_core.u_sharpness._4797_", "u_core.u_sharpness._4798_",
    "u_core.u_sharpness._4799_", "u_core.u_sharpness._4800_", "u_core.u_sharpness._4801_",
    "u_core.u_sharpness._4802_", "u_core.u_sharpness._4803_", "u_core.u_sharpness._4804_",
    "u_core.u_sharpness._4805_", "u_core.u_sharpness._4806_", "u_core.u_sharpness._4807_",
    "u_core.u_sharpness._4808_", "u_core.u_sharpness._4809_", "u_core.u_sharpness._4810_",
    "u_core.u_sharpness._4811_", "u_core.u_sharpness._4812_", "u_core.u_sharpness._4813_",
    "u_core.u_sharpness._4814_", "u_core.u_sharpness._4815_", "u_core.u_sharpness._4816_",
    "u_core.u_sharpness._4817_", "u_core.u_sharpness._4818_", "u_core.u_sharpness._4819_",
    "u_core.u_sharpness._4820_", "u_core.u_sharpness._4821_", "u_core.u_sharpness._4822_",
    "u_core.u_sharpness._4823_", "u_core.u_sharpness._4940_", "u_core.u_sharpness._4943_",
    "u_core.u_sharpness._4944_", "u_core.u_sharpness._4945_", "u_core.u_sharpness._4946_",
    "u_core.u_sharpness.place10624",
]
reason = "the three new flip-flops of the sharpness unit are new sinks, each on an existing leaf of the clk tree, and the new cone cells of the changed registers take the place of the 481 gates of the old cones, which are removed, as the ECO stage lists them in eco3_removed.txt"

# Every rule of the kit's DRC deck
[decks]
extra_rules = true

# ECO 3's own targets, derived in the ECO record: at most twice the patch's 518
# synthesized cells (515 cone cells and 3 registers) added, with the repair's buffers
# and the antenna diodes, only the 481 gates of the replaced cones removed, no start
# cell moved or resized, and no more nets routed again than the 1,348 whose pins the
# stage changed (867 new or with pins added or taken off, and the 481 output nets of
# the removed gates, which ECO 2's bound also counts) and 17 (2% of 867) held nets that
# the router frees beside them
[[goal]]
figure = "cells_added"
max = 1036
[[goal]]
figure = "cells_removed"
max = 481
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 1365

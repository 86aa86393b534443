# Written by flow/eco_frozen.py from the ECO's patch record (make eco-frozen). Do not edit.

[frozen]
start = "$build/release_1.0/build/loddon_tbb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_38532_",
    "_38533_",
    "_38535_",
    "_38536_",
    "_38537_",
    "_38538_",
    "_38539_",
    "_38540_",
    "_38541_",
    "_38542_",
    "_38543_",
    "_38544_",
    "_38545_",
    "_38546_",
    "_38547_",
    "_38548_",
    "_38549_",
    "_38550_",
    "_38551_",
    "_38552_",
    "_38553_",
    "_38554_",
    "_38555_",
    "_38556_",
    "_38557_",
    "_38558_",
    "_38559_",
    "_38560_",
    "_38561_",
    "_38562_",
    "_38563_",
    "_38564_",
    "_38565_",
    "_38566_",
    "_38567_",
    "_38568_",
    "_38569_",
    "_38570_",
    "_38571_",
    "_38572_",
    "_38573_",
    "_38574_",
    "_38575_",
    "_38576_",
    "_38577_",
    "_38578_",
    "_38579_",
    "_38580_",
    "_38581_",
    "_38582_",
    "_38583_",
    "_38584_",
    "_38585_",
    "_38586_",
    "_38587_",
    "_38588_",
    "_38589_",
    "_38590_",
    "_38591_",
    "_38592_",
    "_38593_",
    "_38594_",
    "_38595_",
    "_38596_",
    "_38597_",
    "_38598_",
    "_38599_",
    "_38600_",
    "_38601_",
    "_38602_",
    "_38603_",
    "_38604_",
    "_38605_",
    "_38606_",
    "_38607_",
    "_38608_",
    "_38609_",
    "_38610_",
    "_38611_",
    "_38612_",
    "_38613_",
    "_38614_",
    "_38615_",
    "_38616_",
    "_38617_",
    "_38618_",
    "_38619_",
    "_38620_",
    "_38621_",
    "_38622_",
    "_38623_",
    "_38624_",
    "_38625_",
    "_38626_",
    "_38627_",
    "_38628_",
    "_38629_",
    "_38630_",
    "_38631_",
    "_38632_",
    "_38633_",
    "_38634_",
    "_38635_",
    "_38636_",
    "_38637_",
    "_38638_",
    "_38639_",
    "_38640_",
    "_38641_",
    "_38642_",
    "_38643_",
    "_38644_",
    "_38645_",
    "_38646_",
    "_38647_",
    "_38648_",
    "_38649_",
    "_38650_",
    "_38651_",
    "_38652_",
    "_38653_",
    "_38654_",
    "_38655_",
    "_38656_",
    "_38657_",
    "_38658_",
    "_38659_",
    "_38660_",
    "_38661_",
    "_38662_",
    "_38663_",
    "_38664_",
    "_38665_",
    "_38666_",
    "_38667_",
    "_38668_",
    "_38669_",
    "_38670_",
    "_38671_",
    "_38672_",
    "_38673_",
    "_38674_",
    "_38675_",
    "_38676_",
    "_38677_",
    "_38678_",
    "_38679_",
    "_38680_",
    "_38681_",
    "_38682_",
    "_38683_",
    "_38684_",
    "_38685_",
    "_38686_",
    "_38687_",
    "_38688_",
    "_38689_",
    "_38690_",
    "_38691_",
    "_38692_",
    "_38693_",
    "_53694_",
    "_71507_",
    "_71508_",
    "_71509_",
    "_71510_",
    "_71511_",
    "_71512_",
    "_71513_",
    "_71514_",
    "_71515_",
    "_71516_",
    "_71517_",
    "_71518_",
    "_71519_",
    "_71520_",
    "_71521_",
    "_71522_",
    "_71523_",
    "_71524_",
    "_71525_",
    "_71526_",
    "_71527_",
    "_71528_",
    "_71529_",
    "_71530_",
    "_71531_",
    "_71532_",
    "_71533_",
    "_71534_",
    "_71535_",
    "_71536_",
    "_71537_",
    "_71538_",
    "_71539_",
    "_71540_",
    "_71541_",
    "_71542_",
    "_71543_",
    "_71544_",
    "_71545_",
    "_71546_",
    "_71547_",
    "_71548_",
    "_71549_",
    "_71550_",
    "_71551_",
    "_71552_",
    "_71553_",
    "_71554_",
    "_71555_",
    "_71556_",
    "_71557_",
    "_71558_",
    "_71559_",
    "_71560_",
    "_71561_",
    "_71562_",
    "_71563_",
    "_71564_",
    "_71565_",
    "_71566_",
    "_71567_",
    "_71568_",
    "_71569_",
    "_71572_",
    "_71573_",
    "_71574_",
    "_71575_",
    "_71576_",
    "_71577_",
    "_71578_",
    "_71579_",
    "_71580_",
    "_71581_",
    "_71583_",
    "_71585_",
    "_71586_",
    "_71587_",
    "_71588_",
    "_71589_",
    "_71590_",
    "_71591_",
    "_71592_",
    "_71593_",
    "_71594_",
    "_71595_",
    "_71596_",
    "_71597_",
    "_71598_",
    "_71599_",
    "_71600_",
    "_71601_",
    "_71602_",
    "_71603_",
    "_71604_",
    "_71605_",
    "_71606_",
    "_71607_",
    "_71608_",
    "_71609_",
    "_71610_",
    "_71611_",
    "_71612_",
    "_71613_",
    "_71614_",
    "_71615_",
    "_71616_",
    "_71617_",
    "_71618_",
    "_71619_",
    "_71620_",
    "_71621_",
    "_71622_",
    "_71623_",
    "_71624_",
    "_71625_",
    "_71626_",
    "_71627_",
    "_71628_",
    "_71629_",
    "_71630_",
    "_71631_",
    "_71632_",
    "_71633_",
    "_71634_",
    "_71635_",
    "_71636_",
    "_71637_",
    "_71638_",
    "_71639_",
    "_71640_",
    "_71641_",
    "_71642_",
    "_71643_",
    "_71644_",
    "_71645_",
    "_71646_",
    "_71647_",
    "_71648_",
    "_71649_",
    "_71650_",
    "_71651_",
    "_71652_",
    "_71653_",
    "_71654_",
    "_71655_",
    "_71656_",
    "_71657_",
    "_71658_",
    "_71659_",
    "_71660_",
    "_71661_",
    "_71662_",
    "_71663_",
    "_71664_",
    "_71665_",
    "_71666_",
    "_71667_",
    "_71668_",
    "_71669_",
    "_71670_",
    "_71671_",
    "_71672_",
    "_71673_",
    "_71674_",
    "_71675_",
    "_71676_",
    "_71677_",
    "rebuffer3162",
    "rebuffer3207",
    "rebuffer3239",
    "rebuffer3260",
    "remap6560",
    "remap6561",
    "remap6721",
    "remap6722",
    "u_turnaround.ramp_count[0]$_DFF_PP0_",
    "u_turnaround.ramp_count[1]$_DFF_PP0_",
    "u_turnaround.ramp_count[2]$_DFF_PP0_",
    "u_turnaround.ramp_count[3]$_DFF_PP0_",
    "u_turnaround.ramp_count[4]$_DFF_PP0_",
    "u_turnaround.ramp_count[5]$_DFF_PP0_",
]
reason = "Release 1.1 ECO of the turnaround's ramp. The 337 removed cells are the 1.0 ramp adder and its strobe enable, which no longer drive anything once the new cones feed the ramp registers. The 6 added registers are the ramp's 64-cycle counter, on the ungated clk_core leaf of the ramp registers and stitched into scan chain 0."

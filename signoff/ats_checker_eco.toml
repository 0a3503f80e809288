# ats_checker sign-off configuration of the ECO level (follows the implementation)
# The outline, pins and power mesh stay as frozen, so the bump feed points of the frozen layout hold here too
include = ["signoff/ats_checker.limits.toml", "signoff/ats_checker_bumps.toml", "signoff/ats_checker_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/ats_checker.v"
def = "build/eco/flow/results/6_final.def"
gds = "build/eco/flow/results/6_final.gds"

# The ECO is a script on the frozen routed database (eco/eco_place_route.tcl). Only new
# and resized cells move there; the cells listed are frozen gates that the patch left
# without loads, which the script removes. The list is written by make eco-frozen-except.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_11501_",
    "rebuffer11770",
    "rebuffer2826",
    "rebuffer3593",
    "rebuffer4814",
    "rebuffer5766",
    "rebuffer6021",
    "rebuffer6518",
    "rebuffer6567",
    "rebuffer6598",
    "rebuffer6599",
    "rebuffer6650",
    "rebuffer6725",
    "rebuffer6731",
    "rebuffer6736",
    "rebuffer6737",
    "remap8225",
    "remap8329",
    "remap8330",
    "u_egress._2576_",
    "u_egress._2578_",
    "u_fill._2402_",
    "u_fill._2403_",
    "u_fill._2404_",
    "u_fill._2409_",
    "u_fill._2410_",
    "u_fill._2504_",
    "u_lookup._07896_",
    "u_lookup._09346_",
    "u_lookup._09361_",
    "u_lookup._09437_",
    "u_lookup._09438_",
    "u_lookup._09528_",
    "u_lookup._13432_",
    "u_lookup._13461_",
    "u_lookup._13491_",
    "u_lookup._13493_",
    "u_lookup._13508_",
    "u_lookup._13527_",
    "u_lookup._13528_",
    "u_lookup._13529_",
    "u_lookup._13530_",
    "u_lookup._13559_",
    "u_lookup._13588_",
    "u_lookup._13589_",
    "u_lookup._13618_",
    "u_lookup._13619_",
    "u_lookup._13620_",
    "u_regs._1663_",
    "u_regs._1664_",
    "u_regs._1670_",
    "u_regs._1675_",
    "u_regs._1677_",
    "u_regs._1684_",
    "u_regs._1685_",
    "u_regs._1686_",
    "u_regs._1687_",
    "u_regs._1688_",
    "u_regs._1689_",
    "u_regs._1690_",
    "u_regs._1691_",
    "u_regs._1692_",
    "u_regs._1693_",
    "u_regs._1694_",
    "u_regs._1695_",
    "u_regs._1696_",
    "u_regs._1697_",
    "u_regs._1698_",
    "u_regs._1699_",
    "u_regs._1700_",
    "u_regs._1701_",
    "u_regs._1702_",
    "u_regs._1703_",
    "u_regs._1704_",
    "u_regs._1705_",
    "u_regs._1706_",
    "u_regs._1707_",
    "u_regs._1708_",
    "u_regs._1709_",
    "u_regs._1710_",
    "u_regs._1711_",
    "u_regs._1712_",
    "u_regs._1713_",
    "u_regs._1714_",
    "u_regs._1715_",
    "u_regs._1716_",
    "u_regs._1717_",
    "u_regs._1718_",
    "u_regs._1719_",
    "u_regs._1720_",
    "u_regs._1721_",
    "u_regs._1722_",
    "u_regs._1723_",
    "u_regs._1724_",
    "u_regs._1725_",
    "u_regs._1726_",
    "u_regs._1727_",
    "u_regs._1728_",
    "u_regs._1729_",
    "u_regs._1730_",
    "u_regs._1731_",
    "u_regs._1732_",
    "u_regs._1733_",
    "u_regs._1734_",
    "u_regs._1735_",
    "u_regs._1736_",
    "u_regs._1737_",
    "u_regs._1738_",
    "u_regs._1739_",
    "u_regs._1740_",
    "u_regs._1741_",
    "u_regs._1742_",
    "u_regs._1743_",
    "u_regs._1744_",
    "u_regs._1745_",
    "u_regs._1746_",
    "u_regs._1747_",
    "u_regs._1748_",
    "u_regs._1749_",
    "u_regs._1750_",
    "u_regs._1751_",
    "u_regs._1752_",
    "u_regs._1753_",
    "u_regs._1754_",
    "u_regs._1755_",
    "u_regs._1756_",
    "u_regs._1757_",
    "u_regs._1758_",
    "u_regs._1759_",
    "u_regs._1760_",
    "u_regs._1761_",
    "u_regs._1762_",
    "u_regs._1763_",
    "u_regs._1764_",
    "u_regs._1765_",
    "u_regs._1766_",
    "u_regs._1767_",
    "u_regs._1768_",
    "u_regs._1769_",
    "u_regs._1770_",
    "u_regs._1771_",
    "u_regs._1772_",
    "u_regs._1773_",
    "u_regs._1774_",
    "u_regs._1775_",
    "u_regs._1782_",
    "u_regs._1784_",
    "u_regs._1785_",
    "u_regs._1786_",
    "u_regs._1792_",
    "u_regs._1793_",
    "u_regs._1794_",
    "u_regs._1795_",
    "u_regs._1800_",
    "u_regs._1802_",
    "u_regs._1803_",
    "u_regs._1804_",
    "u_regs._1805_",
    "u_regs._1807_",
    "u_regs._1808_",
    "u_regs._1809_",
    "u_regs._1810_",
    "u_regs._1811_",
    "u_regs._1813_",
    "u_regs._1814_",
    "u_regs._1815_",
    "u_regs._1816_",
    "u_regs._1817_",
    "u_regs._1818_",
    "u_regs._1819_",
    "u_regs._1820_",
    "u_regs._1821_",
    "u_regs._1822_",
    "u_regs._1823_",
    "u_regs._1824_",
    "u_regs._1825_",
    "u_regs._1831_",
    "u_regs._1832_",
    "u_regs._1833_",
    "u_regs._1837_",
    "u_regs._1838_",
    "u_regs._1839_",
    "u_regs._1840_",
    "u_regs._1841_",
    "u_regs._1842_",
    "u_regs._1843_",
    "u_regs._1844_",
    "u_regs._1845_",
    "u_regs._1846_",
    "u_regs._1847_",
    "u_regs._1848_",
    "u_regs._1849_",
    "u_regs._1850_",
    "u_regs._1857_",
    "u_regs._1858_",
    "u_regs._1859_",
    "u_regs._1863_",
    "u_regs._1864_",
    "u_regs._1865_",
    "u_regs._1866_",
    "u_regs._1867_",
    "u_regs._1868_",
    "u_regs._1869_",
    "u_regs._1870_",
    "u_regs._1871_",
    "u_regs._1872_",
    "u_regs._1873_",
    "u_regs._1874_",
    "u_regs._1875_",
    "u_regs._1876_",
    "u_regs._1877_",
    "u_regs._1878_",
    "u_regs._1879_",
    "u_regs._1880_",
    "u_regs._1881_",
    "u_regs._1882_",
    "u_regs._1883_",
    "u_regs._1884_",
    "u_regs._1885_",
    "u_regs._1886_",
]
reason = "gates of the frozen logic that the poisoned-fill patch leaves without loads (the old register read mux, replaced fill, lookup and hold-queue terms, and the repair buffers in front of them) are removed by the ECO script"

# The specification's bound on the late change: at most 2% of the frozen
# instances added, removed, resized or moved
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2

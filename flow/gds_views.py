"""The kit's views that the GDS stage reads."""

import os

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
         "RM_IHPSG13_1P_256x64_c2_bm_bist"]
BOND_PAD = "bondpad_70x70"

LEFS = [os.path.join(PLATFORM, "lef", name) for name in
        ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", BOND_PAD + ".lef"]]
LEFS += [os.path.join(SRAM_DIR, "lef", name + ".lef") for name in SRAMS]

LAYOUTS = [os.path.join(PLATFORM, "gds", name) for name in
           ["sg13g2_stdcell.gds", "sg13g2_io.gds", BOND_PAD + ".gds"]]
LAYOUTS += [os.path.join(SRAM_DIR, "gds", name + ".gds") for name in SRAMS]

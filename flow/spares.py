# Spare-cell set of release 1.2: the mix of each cluster kind and the instance names

import re

PREFIX = "spare_"
NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
ROWS = 4
LIMIT_UM = 150.0
REACH_UM = 145.0
KIND_RADIUS_UM = 75.0

# Cells of every complete cluster
BASE = [
    ("flop", "sg13g2_sdfrbpq_1", 1),
    ("inv", "sg13g2_inv_1", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("a22oi", "sg13g2_a22oi_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("buf4", "sg13g2_buf_4", 1),
    ("delay", "sg13g2_dlygate4sd3_1", 2),
]

# Extra cells where the logic nearby asks for them
EXTRA = {
    "base": [],
    "lane": [
        ("xnor2", "sg13g2_xnor2_1", 1),
        ("a21o", "sg13g2_a21o_1", 1),
    ],
    "control": [
        ("flop", "sg13g2_sdfrbpq_1", 1),
        ("gate", "sg13g2_slgcp_1", 1),
        ("a22oi", "sg13g2_a22oi_1", 1),
        ("mux2", "sg13g2_mux2_1", 1),
    ],
}

TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_FANOUT = 8

# Inputs held high: the flops' active-low reset. Every other input is held low, which
# keeps a spare flop's clock, scan enable and data and a spare clock gate's enables off.
HIGH_PINS = {"RESET_B"}

# Register groups by the logic that they belong to, which decide a cluster's kind
LANE_GROUPS = re.compile(r"^g_lane\[\d+\]\.")
CONTROL_GROUPS = re.compile(r"^(u_subtractor|u_control|u_registers|u_apb_bridge|u_output|u_core_|u_apb_)")


def cluster_cells(kind):
    """(kind, master) of each cell of a cluster of this kind, ties left out."""
    cells = []
    for cell_kind, master, count in BASE + EXTRA[kind]:
        cells += [(cell_kind, master)] * count
    return cells


def base_counts():
    counts = {}
    for cell_kind, master, count in BASE:
        counts[master] = counts.get(master, 0) + count
    return counts


def is_register(master):
    return master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")

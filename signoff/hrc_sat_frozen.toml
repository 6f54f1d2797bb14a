# Written by eco/frozen_except.py from the reports of the functional and the timing ECO
[frozen]
except = [
    "_056228_",
    "_056235_",
    "_056242_",
    "_056249_",
    "_056256_",
    "_056263_",
    "_056270_",
    "_056277_",
    "_056227_",
    "_056234_",
    "_056241_",
    "_056248_",
    "_056255_",
    "_056262_",
    "_056269_",
    "_056276_",
    "_056226_",
    "_056233_",
    "_056240_",
    "_056247_",
    "_056254_",
    "_056261_",
    "_056268_",
    "_056275_",
    "_056223_",
    "_056224_",
    "_056222_",
    "_056225_",
    "_056230_",
    "_056231_",
    "_056229_",
    "_056232_",
    "_056237_",
    "_056238_",
    "_056236_",
    "_056239_",
    "_056244_",
    "_056245_",
    "_056243_",
    "_056246_",
    "_056251_",
    "_056252_",
    "_056250_",
    "_056253_",
    "_056258_",
    "_056259_",
    "_056257_",
    "_056260_",
    "_056265_",
    "_056266_",
    "_056264_",
    "_056267_",
    "_056272_",
    "_056273_",
    "_056271_",
    "_056274_",
    "_055153_",
    "rebuffer14783",
    "rebuffer14831",
]
reason = "cells of the 1.0 read-data cones that the functional ECO removed, and cells that the repairs of the ECO resized and the legalizer then moved; every other start cell was locked"

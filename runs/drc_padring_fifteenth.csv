rule,markers,first places
M3.d,2,"polygon: (377.135,1508.535;377.135,1508.745;377.425,1508.745;377.425,1508.535) | polygon: (377.135,1206.555;377.135,1206.765;377.425,1206.765;377.425,1206.555)"
M4.d,2,"polygon: (377.18,1508.495;377.18,1508.785;377.38,1508.785;377.38,1508.495) | polygon: (377.18,1206.515;377.18,1206.805;377.38,1206.805;377.38,1206.515)"
Pad.d1R,163,"edge-pair: (1290.135,137.86;1355.86,137.86)/(1363.553,146;1283,146) | edge-pair: (2507.447,2125.135;2507.14,2125.135)/(2498.693,2117.78;2499,2117.78) | edge-pair: (2507.14,1345.135;2507.14,1410.86)/(2499,1418.553;2499,1338) | edge-pair: (2507.447,1345.135;2507.14,1345.135)/(2498.693,1337.78;2499,1337.78) | edge-pair: (2507.14,2125.135;2507.14,2125.473)/(2499,2117.78;2499,2117.442)"
Pad.fR_M2,407,"polygon: (1321.795,143;1321.795,147;1324.205,147;1324.205,143) | polygon: (2234.17,2498;2234.17,2502;2237.41,2502;2237.41,2498) | polygon: (2159.605,2498;2159.605,2502;2193,2502;2193,2498) | polygon: (2123.17,2498;2123.17,2502;2126.41,2502;2126.41,2498) | polygon: (2048.605,2498;2048.605,2502;2082,2502;2082,2498)"
Pad.fR_M3,67,"polygon: (2234,2498;2234,2502;2304,2502;2304,2498) | polygon: (2123,2498;2123,2502;2193,2502;2193,2498) | polygon: (2012,2498;2012,2502;2082,2502;2082,2498) | polygon: (1900,2498;1900,2502;1970,2502;1970,2498) | polygon: (1455,2498;1455,2502;1525,2502;1525,2498)"
Pad.fR_M4,67,"polygon: (2234,2498;2234,2502;2304,2502;2304,2498) | polygon: (2123,2498;2123,2502;2193,2502;2193,2498) | polygon: (2012,2498;2012,2502;2082,2502;2082,2498) | polygon: (1900,2498;1900,2502;1970,2502;1970,2498) | polygon: (1455,2498;1455,2502;1525,2502;1525,2498)"
Pad.fR_M5,67,"polygon: (2234,2498;2234,2502;2304,2502;2304,2498) | polygon: (2123,2498;2123,2502;2193,2502;2193,2498) | polygon: (2012,2498;2012,2502;2082,2502;2082,2498) | polygon: (1900,2498;1900,2502;1970,2502;1970,2498) | polygon: (1455,2498;1455,2502;1525,2502;1525,2498)"
Pad.fR_TM1,67,"polygon: (2234,2498;2234,2502;2304,2502;2304,2498) | polygon: (2123,2498;2123,2502;2193,2502;2193,2498) | polygon: (2012,2498;2012,2502;2082,2502;2082,2498) | polygon: (1900,2498;1900,2502;1970,2502;1970,2498) | polygon: (1455,2498;1455,2502;1525,2502;1525,2498)"
Pad.fR_TM2,91,"polygon: (2234,2498;2234,2502;2304,2502;2304,2498) | polygon: (2123,2498;2123,2502;2193,2502;2193,2498) | polygon: (1900,2498;1900,2502;1970,2502;1970,2498) | polygon: (1566,2498;1566,2502;1636,2502;1636,2498) | polygon: (1455,2498;1455,2502;1525,2502;1525,2498)"
Pad.kR,576,"polygon: (58.57,-11.43;58.57,-10.53;59.47,-10.53;59.47,-11.43) | polygon: (47.895,-22.105;47.895,-21.205;48.795,-21.205;48.795,-22.105) | polygon: (42.555,-32.785;42.555,-31.885;43.455,-31.885;43.455,-32.785) | polygon: (47.895,-11.43;47.895,-10.53;48.795,-10.53;48.795,-11.43) | polygon: (37.215,-16.77;37.215,-15.87;38.115,-15.87;38.115,-16.77)"

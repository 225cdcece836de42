# Nets outside the ECO that its route may move. Each left a Metal2 spacing marker against an ECO net in
# the spliced database, which the scratch session, seeing it as a held special wire, did not report.
_08925_
spare_7_low_2

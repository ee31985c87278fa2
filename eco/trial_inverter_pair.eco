# Two spare inverters in series in the scan link from hold4837 to branch_metric[109]. The link is read only by
# the SI pin, which samples only while scan_en is high, so the function is unchanged. Its slack before the patch is
# +842.8 ps for setup and +33.6 ps for hold in the func mode, and +9731.8 ps for setup in the shift mode. The pair
# only adds delay, which hold can take and setup has hundreds of ps for.
net eco_scan_link_inverted
net eco_scan_link
connect spare_c0_0 A net4836
connect spare_c0_0 Y eco_scan_link_inverted
connect spare_c0_1 A eco_scan_link_inverted
connect spare_c0_1 Y eco_scan_link
connect branch_metric\[109\]$_SDFF_PP1_ SI eco_scan_link

# scan_en misspelled in its input delay, so the constraint matches no port
s/get_ports {scan_en}/get_ports {scan_enable}/g

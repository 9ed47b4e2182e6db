737590434aa9209ea00b8ef8b5d8e5e0d0d3022194a6d16bcc54382f8374af6d  build/rev2/eco/woodbridge_trs.def

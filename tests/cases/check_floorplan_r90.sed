/^ *- u_tags\.u_tag_ram\.u_macro fakeregfile_64x64 /s/ ) F\{0,1\}[NS] / ) W /

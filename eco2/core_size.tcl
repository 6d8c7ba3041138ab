# release 1.2's core: 3,968 sites by 496 rows
set core_width 214.272
set core_height 133.920

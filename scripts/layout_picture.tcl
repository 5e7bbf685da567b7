# Layout picture of a stage database, for runs/pictures
read_db $::env(PICTURE_DB)
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)

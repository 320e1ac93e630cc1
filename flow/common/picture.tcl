proc save_layout_picture {lefs def picture} {
    foreach lef $lefs { read_lef $lef }
    read_def $def
    save_image -resolution 1.0 $picture
}

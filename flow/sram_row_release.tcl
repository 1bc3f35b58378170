foreach blockage $::sram_row_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "SRAM row top: [llength $::sram_row_blockages] blockages taken out after global placement"

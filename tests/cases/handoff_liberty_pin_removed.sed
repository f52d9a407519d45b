# The SS model without the pin reg_ack
/^    pin("reg_ack") {$/,/^    }$/d

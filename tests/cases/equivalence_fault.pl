# Turns the first inverter of a netlist into a buffer, a fault that the equivalence check must find
my $done = 0;
while (<>) {
    $done = 1 if !$done && s/\bINVx(\d+)_ASAP7_75t_(L|R|SL)\b/BUFx2_ASAP7_75t_$2/;
    print;
}
die "no inverter found\n" unless $done;

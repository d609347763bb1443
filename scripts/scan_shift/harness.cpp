// Verilator harness with the same cycle as scan_shift_tb.sv: scan_in changes with the falling edge of scan_clk and
// scan_out is strobed before the rising edge.
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vrsmp.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s PATTERN TRACE [+verilator+...]\n", argv[0]);
        return 2;
    }

    std::vector<unsigned> pattern;
    FILE* input = std::fopen(argv[1], "r");
    if (!input) {
        std::perror(argv[1]);
        return 2;
    }
    unsigned value;
    while (std::fscanf(input, "%x", &value) == 1) pattern.push_back(value);
    std::fclose(input);
    FILE* trace = std::fopen(argv[2], "w");
    if (!trace) {
        std::perror(argv[2]);
        return 2;
    }

    // shift mode, functional inputs held still, clk_core held low
    auto top = std::make_unique<Vrsmp>(context.get());
    top->clk_core = 0;
    top->rst_n = 1;
    top->s_axi_aresetn = 1;
    top->div_sync = 0;
    top->scan_mode = 1;
    top->scan_en = 1;
    top->scan_clk = 0;
    top->scan_in = 0;
    top->smp_data = 0;
    top->smp_valid = 0;
    top->tph_phase = 0;
    top->tph_valid = 0;
    top->s_axi_awaddr = 0;
    top->s_axi_awvalid = 0;
    top->s_axi_wdata = 0;
    top->s_axi_wstrb = 0;
    top->s_axi_wvalid = 0;
    top->s_axi_bready = 0;
    top->s_axi_araddr = 0;
    top->s_axi_arvalid = 0;
    top->s_axi_rready = 0;
    top->eval();

    for (unsigned word : pattern) {
        top->scan_in = word;
        context->timeInc(4000);
        top->eval();
        for (int chain = 7; chain >= 0; chain--) std::fputc('0' + ((top->scan_out >> chain) & 1), trace);
        std::fputc('\n', trace);
        context->timeInc(1000);
        top->scan_clk = 1;
        top->eval();
        context->timeInc(5000);
        top->scan_clk = 0;
        top->eval();
    }
    std::fputs("done\n", trace);
    std::fclose(trace);
    top->final();
    return 0;
}

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vpower_harness.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// the SAIF is cumulative from time zero and closes at one window boundary, so a window's activity is the
// difference of two runs. Verilator counts a toggle for every bit that is 1 at the first dump, so the trace
// opens before the first evaluation, while every signal is still 0, and that count cancels in the difference.
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vpower_harness>(context.get(), "power_harness");

    std::string saif_path = context->commandArgsPlusMatch("saif=");
    std::string stop = context->commandArgsPlusMatch("stop=");
    if (saif_path.size() <= 6 || stop.size() <= 6) {
        std::fprintf(stderr, "HARNESS ERROR +saif= and +stop= are required\n");
        return 2;
    }
    saif_path = saif_path.substr(6);
    stop = stop.substr(6);
    if (stop != "full_start" && stop != "full_end" && stop != "idle_start" && stop != "idle_end") {
        std::fprintf(stderr, "HARNESS ERROR +stop=%s is not a window boundary\n", stop.c_str());
        return 2;
    }

    auto trace = std::make_unique<VerilatedSaifC>();
    top->trace(trace.get(), 99);
    trace->open(saif_path.c_str());
    trace->dump(0);

    const uint64_t half_period_ps = 500;
    const uint64_t limit_ps = 20000000;
    uint64_t now_ps = 0;
    bool full_seen = false;
    bool idle_seen = false;
    bool stopped = false;
    top->clk_core = 0;
    while (!context->gotFinish() && now_ps < limit_ps) {
        now_ps += half_period_ps;
        context->time(now_ps);
        top->clk_core = !top->clk_core;
        top->eval();
        trace->dump(now_ps);

        bool boundary = false;
        if (top->full_window && !full_seen) {
            full_seen = true;
            boundary = stop == "full_start";
        }
        if (!top->full_window && full_seen && stop == "full_end")
            boundary = true;
        if (top->idle_window && !idle_seen) {
            idle_seen = true;
            boundary = stop == "idle_start";
        }
        if (!top->idle_window && idle_seen && stop == "idle_end")
            boundary = true;
        if (boundary) {
            std::printf("HARNESS boundary %s at %llu ps\n", stop.c_str(), static_cast<unsigned long long>(now_ps));
            stopped = true;
            break;
        }
    }
    trace->close();
    if (!stopped) {
        std::fprintf(stderr, "HARNESS ERROR run ended at %llu ps before %s\n",
                     static_cast<unsigned long long>(now_ps), stop.c_str());
        return 1;
    }
    // finish the run so that the harness prints its checks
    while (!context->gotFinish() && !top->finished && now_ps < limit_ps) {
        now_ps += half_period_ps;
        context->time(now_ps);
        top->clk_core = !top->clk_core;
        top->eval();
    }
    top->final();
    if (!top->finished) {
        std::fprintf(stderr, "HARNESS ERROR run ended at %llu ps before the idle window closed\n",
                     static_cast<unsigned long long>(now_ps));
        return 1;
    }
    std::printf("HARNESS done at %llu ps\n", static_cast<unsigned long long>(now_ps));
    return 0;
}

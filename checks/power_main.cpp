// Gate-level bench harness that records switching activity over a window of the run

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vpahrump_demod_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double plusarg_ns(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string(name) + "=";
    const char* given = context->commandArgsPlusMatch(prefix.c_str());
    if (!given || std::strlen(given) <= prefix.size() + 1) return -1.0;
    return std::atof(given + prefix.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    std::string saif_path = "activity.saif";
    const char* given = context->commandArgsPlusMatch("saif=");
    if (given && std::strlen(given) > 6) saif_path = given + 6;
    const double start_ns = plusarg_ns(context.get(), "window_start_ns");
    const double end_ns = plusarg_ns(context.get(), "window_end_ns");

    auto bench = std::make_unique<Vpahrump_demod_tb>(context.get());
    auto saif = std::make_unique<VerilatedSaifC>();
    bench->trace(saif.get(), 99);

    // Times in the file count from the window's start, so that its DURATION is
    // the window's length and not the time since power-up.
    const double ns = std::pow(10.0, context->timeprecision() + 9);
    const bool wanted = start_ns >= 0.0 && end_ns > start_ns;
    bool recording = false;
    bool recorded = false;
    uint64_t start = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (wanted && !recording && !recorded && now * ns >= start_ns - 0.05) {
            saif->open(saif_path.c_str());
            start = now;
            recording = true;
        }
        if (recording) {
            saif->dump(now - start);
            if (now * ns >= end_ns - 0.05) {
                saif->close();
                recording = false;
                recorded = true;
                std::printf("ACTIVITY window %.1f ns to %.1f ns\n", start * ns, now * ns);
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (recording) saif->close();
    if (wanted && !recorded) std::printf("ACTIVITY no window\n");
    bench->final();
    return 0;
}

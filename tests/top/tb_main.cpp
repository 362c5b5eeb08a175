// =============================================================================
// tb_main.cpp    Top-level testbench: training once, one process per scenario
// =============================================================================

#include "bench.hpp"

#include "verilated_cov.h"

#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace tb {
void self_test(unsigned& passed, unsigned& failed);
}

namespace {

using Clock = std::chrono::steady_clock;

struct Options {
    tb::BenchOptions bench;
    std::vector<std::string> cases;
    unsigned jobs = 2;
    double timeout_s = 900.0;
    std::string coverage;
    bool self_test = false;
    int initial = 2;
};

double seconds_since(Clock::time_point start)
{
    return std::chrono::duration<double>(Clock::now() - start).count();
}

void usage()
{
    std::printf("usage: tb --self-test | tb [--long] [--jobs N] [--timeout S] [--seed N] [--coverage DIR] [--zero-init] [-v] CASE.txt ...\n");
}

// Report of a scenario process, with a last line "RESULT passed failed"
std::string report(const tb::Scenario& scenario, const std::vector<tb::CheckResult>& results, VerilatedContext* context,
                   const Options& options, double sim_us, Clock::time_point start)
{
    unsigned failed = 0;
    std::string text;
    for (const auto& r : results) {
        failed += r.pass ? 0 : 1;
        text += std::string("  ") + (r.pass ? "PASS " : "FAIL ") + r.name + (r.detail.empty() ? "" : ": ") + r.detail +
                "\n";
    }
    unsigned passed = static_cast<unsigned>(results.size()) - failed;
    if (scenario.expect_fail) {
        text += failed ? "  PASS bad case rejected by the checks above\n"
                       : "  FAIL bad case accepted, the checks missed a deliberate fault\n";
        passed = failed ? 1 : 0;
        failed = failed ? 0 : 1;
    }

    (void)context;
    (void)options;
#if VM_COVERAGE
    if (!options.coverage.empty())
        context->coveragep()->write((options.coverage + "/" + scenario.name + ".dat").c_str());
#endif

    char line[200];
    std::snprintf(line, sizeof line, "  scenario %s: %u passed, %u failed, %.1f us simulated in %.1f s\nRESULT %u %u\n",
                  scenario.name.c_str(), passed, failed, sim_us, seconds_since(start), passed, failed);
    return text + line;
}

// One scenario in a child that inherits the trained device
std::string shared_report(tb::Bench& bench, VerilatedContext* context, const tb::Scenario& scenario,
                          const Options& options)
{
    const auto start = Clock::now();
    const int64_t sim_start = bench.now();
    std::vector<tb::CheckResult> results;
    bench.run(scenario, results);
    const double sim_us = static_cast<double>(bench.now() - sim_start) / tb::kMicrosecond;
    return report(scenario, results, context, options, sim_us, start);
}

// One scenario that powers up and trains a device of its own, with the
// cables of the case, and checks the taps chosen before its traffic
std::string own_report(const tb::Scenario& scenario, const Options& options, int argc, char** argv)
{
    const auto start = Clock::now();
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->randReset(options.initial);
    tb::BenchOptions bench_options = options.bench;
    if (scenario.drift_ps >= 0.0)
        bench_options.drift_ps = scenario.drift_ps;
    bench_options.arrival_ps = scenario.arrival_ps;
    tb::Bench bench(context.get(), bench_options);

    std::vector<tb::CheckResult> results;
    const std::string problem = bench.start();
    char line[120];
    std::snprintf(line, sizeof line, "%.1f us simulated in %.1f s", bench.now() / 1e6, seconds_since(start));
    if (!problem.empty()) {
        results.push_back({"power-up training", false, problem});
    } else {
        results.push_back({"power-up training", true, line});
        results.push_back(bench.eye_centres());
        bench.run(scenario, results);
    }
    return report(scenario, results, context.get(), options, bench.now() / 1e6, start);
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string a = argv[i];
        auto value = [&]() -> std::string { return i + 1 < argc ? argv[++i] : ""; };
        if (a == "--long")
            options.bench.long_run = true;
        else if (a == "-v")
            options.bench.verbose = true;
        else if (a == "--jobs")
            options.jobs = static_cast<unsigned>(std::max(1, std::atoi(value().c_str())));
        else if (a == "--timeout")
            options.timeout_s = std::atof(value().c_str());
        else if (a == "--seed")
            options.bench.seed = std::strtoull(value().c_str(), nullptr, 10);
        else if (a == "--coverage")
            options.coverage = value();
        else if (a == "--zero-init")
            options.initial = 0;
        else if (a == "--self-test")
            options.self_test = true;
        else if (a.compare(0, 1, "+") == 0)
            continue;
        else if (a.compare(0, 1, "-") == 0) {
            usage();
            return 2;
        } else
            options.cases.push_back(a);
    }
    unsigned passed = 0, failed = 0;
    if (options.self_test) {
        tb::self_test(passed, failed);
        std::printf("self-test: %u passed, %u failed\n", passed, failed);
        return failed ? 1 : 0;
    }
    if (options.cases.empty()) {
        usage();
        std::printf("tb: 0 passed, 1 failed\n");
        return 1;
    }

    // the checks themselves, on MEPs that the model packs
    tb::self_test(passed, failed);

    std::vector<tb::Scenario> scenarios;
    for (const auto& path : options.cases) {
        tb::Scenario s;
        const std::string problem = tb::read_scenario(path, s);
        if (!problem.empty()) {
            std::printf("FAIL %s\n", problem.c_str());
            ++failed;
            continue;
        }
        scenarios.push_back(s);
    }

    // one child per scenario, a few at a time
    struct Child {
        const tb::Scenario* scenario;
        int pipe;
        std::string output;
        Clock::time_point start;
    };
    std::map<pid_t, Child> running;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<tb::Bench> bench;

    auto launch = [&](const tb::Scenario& s) {
        int fds[2];
        if (pipe(fds) != 0) {
            std::perror("pipe");
            std::exit(1);
        }
        // an unflushed buffer would be written again by the child
        std::fflush(stdout);
        const pid_t pid = fork();
        if (pid == 0) {
            close(fds[0]);
            const std::string text =
                s.own_power_up ? own_report(s, options, argc, argv) : shared_report(*bench, context.get(), s, options);
            size_t written = 0;
            while (written < text.size()) {
                const ssize_t n = write(fds[1], text.data() + written, text.size() - written);
                if (n <= 0)
                    break;
                written += static_cast<size_t>(n);
            }
            close(fds[1]);
            std::fflush(stdout);
            _exit(0);
        }
        close(fds[1]);
        running[pid] = Child{&s, fds[0], "", Clock::now()};
    };

    // Scenarios with a power-up of their own start first, beside the shared
    // training, which takes one of the job slots meanwhile.
    std::vector<const tb::Scenario*> pending;
    size_t shared = 0;
    for (const auto& s : scenarios)
        if (s.own_power_up)
            pending.push_back(&s);
    for (const auto& s : scenarios)
        if (!s.own_power_up) {
            pending.push_back(&s);
            ++shared;
        }
    size_t next = 0;
    while (next < pending.size() && pending[next]->own_power_up && running.size() + (shared ? 1 : 0) < options.jobs)
        launch(*pending[next++]);

    // power-up and training, shared by the other scenarios
    if (shared > 0) {
        context = std::make_unique<VerilatedContext>();
        context->commandArgs(argc, argv);
        context->randReset(options.initial);
        bench = std::make_unique<tb::Bench>(context.get(), options.bench);
        const auto train_start = Clock::now();
        const std::string problem = bench->start();
        std::printf("training: %.1f us simulated in %.1f s\n", bench->now() / 1e6, seconds_since(train_start));
        if (!problem.empty()) {
            std::printf("FAIL training: %s\n", problem.c_str());
            failed += static_cast<unsigned>(shared) + 1;
            pending.resize(pending.size() - shared);
        }
        std::fflush(stdout);
    }

    auto collect = [&](pid_t pid, int status) {
        Child& child = running.at(pid);
        char buffer[4096];
        ssize_t got;
        while ((got = read(child.pipe, buffer, sizeof buffer)) > 0)
            child.output.append(buffer, static_cast<size_t>(got));
        close(child.pipe);

        unsigned p = 0, f = 0;
        const size_t mark = child.output.rfind("RESULT ");
        std::printf("== %s (%s)%s%s\n", child.scenario->name.c_str(), child.scenario->file.c_str(),
                    child.scenario->title.empty() ? "" : ": ", child.scenario->title.c_str());
        if (mark != std::string::npos && std::sscanf(child.output.c_str() + mark, "RESULT %u %u", &p, &f) == 2 &&
            WIFEXITED(status) && WEXITSTATUS(status) == 0) {
            std::printf("%s", child.output.substr(0, mark).c_str());
        } else {
            std::printf("%s", child.output.c_str());
            std::printf("  FAIL scenario %s ended without a result (%s %d)\n", child.scenario->name.c_str(),
                        WIFSIGNALED(status) ? "signal" : "exit",
                        WIFSIGNALED(status) ? WTERMSIG(status) : WEXITSTATUS(status));
            p = 0;
            f = 1;
        }
        passed += p;
        failed += f;
        std::fflush(stdout);
        running.erase(pid);
    };

    while (next < pending.size() || !running.empty()) {
        while (next < pending.size() && running.size() < options.jobs)
            launch(*pending[next++]);

        // the pipes are drained as the children write, so none blocks
        for (auto& entry : running) {
            char buffer[4096];
            ssize_t got;
            fd_set set;
            FD_ZERO(&set);
            FD_SET(entry.second.pipe, &set);
            timeval wait{0, 0};
            if (select(entry.second.pipe + 1, &set, nullptr, nullptr, &wait) > 0 &&
                (got = read(entry.second.pipe, buffer, sizeof buffer)) > 0)
                entry.second.output.append(buffer, static_cast<size_t>(got));
        }
        int status = 0;
        const pid_t done = waitpid(-1, &status, WNOHANG);
        if (done > 0) {
            collect(done, status);
            continue;
        }
        for (auto& entry : running) {
            if (seconds_since(entry.second.start) > options.timeout_s) {
                kill(entry.first, SIGKILL);
                entry.second.output += "  FAIL time-out after " + std::to_string(options.timeout_s) + " s\n";
            }
        }
        usleep(20000);
    }

    std::printf("tb: %u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
